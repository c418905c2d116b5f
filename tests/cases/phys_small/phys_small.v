// Three stitched chains over rising, falling and gated flops, with one macro
module phys_small (clk, pclk, rst_n, presetn, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input clk;
  input pclk;
  // Resets as karnali names them, unused here, so that the scan shift bench can hold them released
  input rst_n;
  input presetn;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  output data_out;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire [4:0] a_q;
  wire [4:0] b_q;
  wire [2:0] c_q;
  wire a_si2;
  wire a_d3;
  wire b_d4;
  wire c_d2;
  wire front_clk;
  wire [27:0] ram_out;

  // Chain 0 on clk, with an inverter in the stitching
  SDFHx1_ASAP7_75t_L a0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a_q[0]));
  SDFHx1_ASAP7_75t_L a1 (.CLK(clk), .D(a_q[0]), .SE(scan_en), .SI(a_q[0]), .QN(a_q[1]));
  INVx1_ASAP7_75t_L a_inv (.A(a_q[1]), .Y(a_si2));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(a_q[1]), .SE(scan_en), .SI(a_si2), .QN(a_q[2]));
  NAND2xp5_ASAP7_75t_R a_nand (.A(a_q[2]), .B(ram_out[0]), .Y(a_d3));
  SDFHx2_ASAP7_75t_L a3 (.CLK(clk), .D(a_d3), .SE(scan_en), .SI(a_q[2]), .QN(a_q[3]));
  SDFHx1_ASAP7_75t_L a4 (.CLK(clk), .D(a_q[3]), .SE(scan_en), .SI(a_q[3]), .QN(a_q[4]));
  BUFx2_ASAP7_75t_L a_out (.A(a_q[4]), .Y(scan_out[0]));

  // Chain 1 on clk: a rising flop, two falling flops at the macro, then two gated flops
  SDFHx1_ASAP7_75t_L b0 (.CLK(clk), .D(b_q[0]), .SE(scan_en), .SI(scan_in[1]), .QN(b_q[0]));
  SDFLx1_ASAP7_75t_L b1 (.CLK(clk), .D(a_q[1]), .SE(scan_en), .SI(b_q[0]), .QN(b_q[1]));
  SDFLx1_ASAP7_75t_L b2 (.CLK(clk), .D(a_q[2]), .SE(scan_en), .SI(b_q[1]), .QN(b_q[2]));
  ICGx1_ASAP7_75t_L \u_front_gate/u_icg (.CLK(clk), .ENA(data_in[1]), .SE(scan_en), .GCLK(front_clk));
  SDFHx1_ASAP7_75t_L b3 (.CLK(front_clk), .D(ram_out[1]), .SE(scan_en), .SI(b_q[2]), .QN(b_q[3]));
  XOR2xp5_ASAP7_75t_SL b_xor (.A(b_q[3]), .B(a_q[4]), .Y(b_d4));
  SDFHx1_ASAP7_75t_L b4 (.CLK(front_clk), .D(b_d4), .SE(scan_en), .SI(b_q[3]), .QN(scan_out[1]));

  fakeram7_64x28 u_ram (
    .clk(clk), .ce_in(a_q[1]), .we_in(b_q[1]),
    .addr_in({b_q[2], b_q[1], b_q[0], a_q[2], a_q[1], a_q[0]}), .rd_out(ram_out)
  );

  // Chain 2 on pclk
  SDFHx2_ASAP7_75t_R c0 (.CLK(pclk), .D(test_mode), .SE(scan_en), .SI(scan_in[2]), .QN(c_q[0]));
  SDFHx1_ASAP7_75t_SL c1 (.CLK(pclk), .D(c_q[0]), .SE(scan_en), .SI(c_q[0]), .QN(c_q[1]));
  AND2x2_ASAP7_75t_R c_and (.A(c_q[1]), .B(data_in[1]), .Y(c_d2));
  SDFHx1_ASAP7_75t_R c2 (.CLK(pclk), .D(c_d2), .SE(scan_en), .SI(c_q[1]), .QN(c_q[2]));
  BUFx2_ASAP7_75t_R c_out (.A(c_q[2]), .Y(scan_out[2]));
  INVx1_ASAP7_75t_R d_inv (.A(c_q[2]), .Y(data_out));
endmodule
