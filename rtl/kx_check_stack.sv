// Depth stack: every level in the tag macro, the top three in flops.
// An entry is {3'b0, declared, has prefix, prefix ID, local ID, log pointer}. A push writes its entry
// through to the macro. A pop takes the second level into the top and reads the level below
// it in the same cycle, so a following pop finds it in the read data. Two end tags in one
// operation pop twice, so the third level is kept as well. A pop shifts it up and reads the
// one below it, a push takes the second, and an operation that leaves the stack alone reads
// it again when a double pop has used it.
// An operation can push two entries, the lower one first. The macro has one port, so we
// write the lower one and keep the upper one, now the top, as a deferred write. A pop and a
// push in one cycle replace the top and leave the levels below as they are.
module kx_check_stack (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        write_waiting,
  input  logic        read_waiting,
  input  logic        double_waiting,
  input  logic        fetch_waiting,
  input  logic        two_waiting,
  input  logic        two,
  input  logic [7:0]  addr,
  input  logic [7:0]  third_addr,
  input  logic [28:0] write_entry,
  input  logic [7:0]  upper_addr,
  input  logic [28:0] upper,
  input  logic [28:0] lower,
  input  logic        upper_go,
  input  logic        lower_go,
  input  logic        keep_second,
  input  logic        pop_go,
  input  logic        pop_two,
  output logic        write_wait,
  output logic        third_ok,
  output logic [28:0] top,
  output logic [28:0] second_now
);

  logic [28:0] second;
  logic        second_pending;
  logic        second_ok;
  logic [28:0] third;
  logic        third_pending;
  logic [31:0] rdata;
  logic [28:0] third_now;
  logic        fetch;
  logic        refetch;
  logic        shift;

  assign second_now = second_pending ? rdata[28:0] : second;
  assign third_now = third_pending ? rdata[28:0] : third;

  // third level reads
  // An idle operation fetches it once a double pop has used it. A double pop that still
  // finds it missing runs its leading end tag alone and reads the second level at its address.
  // A single pop shifts it up and reads the level below it, except the second pop of a pair.
  assign fetch = fetch_waiting & ~third_ok;
  assign refetch = two_waiting & ~third_ok;
  assign shift = third_ok & ~pop_two;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      second_pending <= 1'b0;
      third_pending <= 1'b0;
      second_ok <= 1'b0;
      third_ok <= 1'b0;
    end else begin
      second_pending <= pop_go & (read_waiting | refetch) & ~shift;
      third_pending <= (pop_go & read_waiting & shift & ~two) | fetch;
      if (upper_go | lower_go) begin
        if (!keep_second) begin
          second_ok <= 1'b1;
          third_ok <= (upper_go & lower_go) | second_ok;
        end
      end else if (pop_two) begin
        second_ok <= read_waiting;
        third_ok <= 1'b0;
      end else if (pop_go) begin
        second_ok <= third_ok | read_waiting | refetch;
        third_ok <= third_ok & read_waiting & ~two;
      end else if (fetch) begin
        third_ok <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (upper_go & lower_go) begin
      top <= upper;
      second <= lower;
      third <= top;
    end else if (upper_go & keep_second) begin
      top <= upper;
      second <= second_now;
      third <= third_now;
    end else if (upper_go | lower_go) begin
      top <= upper_go ? upper : lower;
      second <= top;
      third <= second_now;
    end else if (pop_two) begin
      top <= third_now;
    end else if (pop_go) begin
      top <= second_now;
      if (third_ok) begin
        second <= third_now;
      end
    end else begin
      second <= second_now;
      third <= third_now;
    end
  end

  // deferred write
  // The deferred entry is always the top, so a pop drops it. It takes the port whenever no
  // read needs it, and a push in that cycle becomes the deferred entry in its place.
  // Only a double push must wait, for the cycle that writes the older one.
  logic        deferred;
  logic [7:0]  deferred_addr;
  logic [28:0] deferred_entry;
  logic        use_deferred;
  logic        at_third;
  logic        ce;
  logic        we;
  logic [7:0]  port_addr;
  logic [28:0] port_entry;

  assign use_deferred = deferred & ~read_waiting & ~fetch;
  assign write_wait = deferred & double_waiting;
  assign at_third = fetch | refetch | (read_waiting & third_ok & ~two);
  assign ce = use_deferred | write_waiting | read_waiting | fetch | refetch;
  assign we = use_deferred | write_waiting;
  assign port_addr = at_third ? third_addr : use_deferred ? deferred_addr : addr;
  assign port_entry = use_deferred ? deferred_entry : write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      deferred <= 1'b0;
    end else if (pop_go) begin
      deferred <= 1'b0;
    end else if (upper_go | lower_go) begin
      deferred <= use_deferred | (upper_go & lower_go);
    end else if (use_deferred) begin
      deferred <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (upper_go & (use_deferred | lower_go)) begin
      deferred_addr <= upper_addr;
      deferred_entry <= upper;
    end else if (lower_go & use_deferred) begin
      deferred_addr <= addr;
      deferred_entry <= lower;
    end
  end

  kx_sram_tag u_tag (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .ce         (ce),
    .we         (we),
    .addr       (port_addr),
    .wdata      ({3'd0, port_entry}),
    .rdata      (rdata)
  );

endmodule
