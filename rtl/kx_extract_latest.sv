// Last event wins across a window: for every byte, the value of the latest
// event strictly before it, or the carry when there is none. We build it as a
// log-depth prefix scan, so each level is one mux per bit.
module kx_extract_latest #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] carry_value,
  input  logic [31:0]      event_seen,
  input  logic [WIDTH-1:0] event_value [32],
  output logic [WIDTH-1:0] prior [32],
  output logic [WIDTH-1:0] final_value
);

  logic             seen  [6][32];
  logic [WIDTH-1:0] value [6][32];
  logic [WIDTH-1:0] inclusive [32];

  // prefix scan
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      seen[0][p] = event_seen[p];
      value[0][p] = event_value[p];
    end
    for (int level = 0; level < 5; level++) begin
      for (int p = 0; p < 32; p++) begin
        if (p >= (1 << level) && !seen[level][p]) begin
          seen[level + 1][p] = seen[level][p - (1 << level)];
          value[level + 1][p] = value[level][p - (1 << level)];
        end else begin
          seen[level + 1][p] = seen[level][p];
          value[level + 1][p] = value[level][p];
        end
      end
    end
  end

  // carry in
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      inclusive[p] = seen[5][p] ? value[5][p] : carry_value;
    end
    prior[0] = carry_value;
    for (int p = 1; p < 32; p++) begin
      prior[p] = inclusive[p - 1];
    end
    final_value = inclusive[31];
  end

endmodule
