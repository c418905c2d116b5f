// One way's column of four 64x256 name macros
module kx_sram_name (
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic [3:0]            ce,
  input  logic                  we,
  input  logic [5:0]            addr,
  input  logic [255:0]          wdata,
  output logic [3:0][255:0]     rdata
);

  logic [3:0]   macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  // We launch every macro input from the falling edge, so the macro's
  // 50 ps input hold is met by half a period instead of by hold buffers.
  // The column shares one set of address and data registers, since only
  // one of its macros is written at a time.
  always_ff @(negedge clk) begin
    if (!rst_n_sync) begin
      macro_ce <= '0;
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

  for (genvar q = 0; q < 4; q++) begin : gen_quarter
    fakeram7_64x256 u_macro (
      .rd_out  (rdata[q]),
      .addr_in (macro_addr),
      .we_in   (macro_we),
      .wd_in   (macro_wdata),
      .clk     (clk),
      .ce_in   (macro_ce[q])
    );
  end

endmodule
