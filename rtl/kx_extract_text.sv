// Text count of a region: character data and CDATA bytes, less two for each
// CDATA close, whose "]]" was counted as CDATA.
module kx_extract_text (
  input  logic [31:0]       mask,
  input  logic [31:0]       text_plus,
  input  logic [31:0]       text_minus,
  output logic signed [6:0] text
);

  logic [5:0] plus;
  logic [5:0] minus;

  // balanced adder tree
  function automatic logic [5:0] count(input logic [31:0] bits);
    logic [5:0] sum [32];
    for (int i = 0; i < 32; i++) begin
      sum[i] = {5'd0, bits[i]};
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        sum[i] = sum[i] + sum[i + span];
      end
    end
    return sum[0];
  endfunction

  always_comb begin
    plus = count(text_plus & mask);
    minus = count(text_minus & mask);
    text = 7'(plus) - 7'({minus, 1'b0});
  end

endmodule
