// Depth stack: every level in the tag macro, the top two in flops.
// An entry is {4'b0, has prefix, prefix ID, local ID, log pointer}. A push writes its entry
// through to the macro. A pop takes the second level into the top and reads the level
// below it in the same cycle, so a following pop finds it in the read data.
module kx_check_stack (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        write_waiting,
  input  logic        read_waiting,
  input  logic [7:0]  addr,
  input  logic [27:0] entry,
  input  logic        push_go,
  input  logic        pop_go,
  output logic [27:0] top
);

  logic [27:0] second;
  logic        second_pending;
  logic [31:0] rdata;
  logic [27:0] second_now;

  assign second_now = second_pending ? rdata[27:0] : second;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= pop_go & read_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (push_go) begin
      top <= entry;
      second <= top;
    end else if (pop_go) begin
      top <= second_now;
    end else begin
      second <= second_now;
    end
  end

  kx_sram_tag u_tag (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .ce         (write_waiting | read_waiting),
    .we         (write_waiting),
    .addr       (addr),
    .wdata      ({4'd0, entry}),
    .rdata      (rdata)
  );

endmodule
