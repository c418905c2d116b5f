// Scan shift through every chain of a gate-level netlist
module scan_shift_tb;
  import scan_chains::*;

  localparam int CYCLES = LONGEST + 100;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  // Both resets stay released through the shift, as the shift mode's SDC assumes.
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  logic pattern [WIDTH][CYCLES];
  int compared [WIDTH];
  int errors [WIDTH];
  int first_error [WIDTH];

  `SCAN_TOP dut (
    .clk       (clk),
    .pclk      (pclk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // xorshift pattern, one seed per chain
  initial begin
    for (int chain = 0; chain < WIDTH; chain++) begin
      logic [31:0] state;
      state = 32'h9e3779b9 ^ (chain * 32'h01000193) ^ 32'h5a5a;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      compared[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
  end

  // Both clocks rise together. scan_in changes a quarter cycle after the rising edge, and
  // scan_out is read an eighth of a cycle before the next one, which the chain tracer assumes.
  initial begin
    #(PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < WIDTH; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 4);
      clk = 1'b0;
      pclk = 1'b0;
      #(PERIOD * 3 / 8);
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (cycle >= DELAY[chain] && DELAY[chain] > 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - DELAY[chain]] ^ INVERT[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      #(PERIOD / 8);
    end
    for (int chain = 0; chain < WIDTH; chain++) begin
      $display("CHAIN %0d compared %0d errors %0d first %0d", chain, compared[chain], errors[chain],
               first_error[chain]);
    end
    $finish;
  end
endmodule
