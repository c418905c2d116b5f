// 32 bytes of the 64-byte funnel from a byte offset, zero past its end. We
// shift by the largest step first, so each stage only keeps the bytes the
// later stages can still reach.
module kx_extract_align (
  input  logic [511:0] funnel,
  input  logic [5:0]   offset,
  output logic [255:0] aligned
);

  logic [7:0] stage32 [63];
  logic [7:0] stage16 [47];
  logic [7:0] stage8  [39];
  logic [7:0] stage4  [35];
  logic [7:0] stage2  [33];
  logic [7:0] stage1  [32];

  function automatic logic [7:0] funnel_byte(input logic [511:0] bytes, input int index);
    return index < 64 ? bytes[8*index +: 8] : 8'd0;
  endfunction

  always_comb begin
    for (int i = 0; i < 63; i++) begin
      stage32[i] = offset[5] ? funnel_byte(funnel, i + 32) : funnel_byte(funnel, i);
    end
    for (int i = 0; i < 47; i++) begin
      stage16[i] = offset[4] ? stage32[i + 16] : stage32[i];
    end
    for (int i = 0; i < 39; i++) begin
      stage8[i] = offset[3] ? stage16[i + 8] : stage16[i];
    end
    for (int i = 0; i < 35; i++) begin
      stage4[i] = offset[2] ? stage8[i + 4] : stage8[i];
    end
    for (int i = 0; i < 33; i++) begin
      stage2[i] = offset[1] ? stage4[i + 2] : stage4[i];
    end
    for (int i = 0; i < 32; i++) begin
      stage1[i] = offset[0] ? stage2[i + 1] : stage2[i];
      aligned[8*i +: 8] = stage1[i];
    end
  end

endmodule
