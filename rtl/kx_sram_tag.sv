module kx_sram_tag (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  // We launch every macro input from the falling edge, so the macro's
  // 50 ps input hold is met by half a period instead of by hold buffers.
  always_ff @(negedge clk) begin
    if (!rst_n_sync) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= ce;
      macro_we <= we;
    end
  end

  // address and data
  always_ff @(negedge clk) begin
    macro_addr <= addr;
    macro_wdata <= wdata;
  end

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
