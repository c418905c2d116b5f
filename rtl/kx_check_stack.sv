// Depth stack: every level in the tag macro, the top two in flops.
// An entry is {3'b0, declared, has prefix, prefix ID, local ID, log pointer}. A push writes its entry
// through to the macro. A pop takes the second level into the top and reads the level
// below it in the same cycle, so a following pop finds it in the read data.
// An operation can push two entries, the lower one first. The macro has one port, so we
// write the lower one and keep the upper one, now the top, as a deferred write. A pop and a
// push in one cycle replace the top and leave the second level as it is.
module kx_check_stack (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        write_waiting,
  input  logic        read_waiting,
  input  logic        double_waiting,
  input  logic [7:0]  addr,
  input  logic [28:0] write_entry,
  input  logic [7:0]  upper_addr,
  input  logic [28:0] upper,
  input  logic [28:0] lower,
  input  logic        upper_go,
  input  logic        lower_go,
  input  logic        keep_second,
  input  logic        pop_go,
  output logic        write_wait,
  output logic [28:0] top
);

  logic [28:0] second;
  logic        second_pending;
  logic [31:0] rdata;
  logic [28:0] second_now;

  assign second_now = second_pending ? rdata[28:0] : second;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= pop_go & read_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (upper_go & lower_go) begin
      top <= upper;
      second <= lower;
    end else if (upper_go) begin
      top <= upper;
      second <= keep_second ? second_now : top;
    end else if (lower_go) begin
      top <= lower;
      second <= top;
    end else if (pop_go) begin
      top <= second_now;
    end else begin
      second <= second_now;
    end
  end

  // deferred write
  // The deferred entry is always the top, so a pop drops it. It takes the port whenever no
  // refill read needs it, and a push in that cycle becomes the deferred entry in its place.
  // Only a double push must wait, for the cycle that writes the older one.
  logic        deferred;
  logic [7:0]  deferred_addr;
  logic [28:0] deferred_entry;
  logic        use_deferred;
  logic        ce;
  logic        we;
  logic [7:0]  port_addr;
  logic [28:0] port_entry;

  assign use_deferred = deferred & ~read_waiting;
  assign write_wait = deferred & double_waiting;
  assign ce = use_deferred | write_waiting | read_waiting;
  assign we = use_deferred | write_waiting;
  assign port_addr = use_deferred ? deferred_addr : addr;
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
