// First value end and first tag close of one region of a slot.
module kx_extract_region (
  input  logic [31:0] mask,
  input  logic [31:0] value_ends,
  input  logic [31:0] value_empty,
  input  logic [31:0] value_decl,
  input  logic [31:0] value_prefixed,
  input  logic [31:0] close_high,
  input  logic [31:0] close_low,
  output logic        vend,
  output logic        empty,
  output logic        declared,
  output logic        prefixed,
  output logic [1:0]  close
);

  logic [31:0] ends;
  logic [31:0] closes;
  logic [31:0] first_end;
  logic [31:0] first_close;

  function automatic logic [31:0] or_up(input logic [31:0] bits);
    logic [31:0] result;
    result = bits;
    for (int span = 1; span < 32; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  always_comb begin
    ends = value_ends & mask;
    closes = (close_high | close_low) & mask;
    first_end = ends & ~(or_up(ends) << 1);
    first_close = closes & ~(or_up(closes) << 1);
    vend = |ends;
    empty = |(first_end & value_empty);
    declared = |(first_end & value_decl);
    prefixed = |(first_end & value_prefixed);
    close = {|(first_close & close_high), |(first_close & close_low)};
  end

endmodule
