// Simulation model of the ASAP7 integrated clock gate in SLVT, which the clock-tree stage uses
module ICGx1_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_L gate (.GCLK, .ENA, .SE, .CLK);

endmodule
