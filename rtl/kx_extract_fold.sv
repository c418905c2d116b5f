// Running 30-byte XOR fold of a value that spans windows. We keep the fold in
// the frame of the last window, where a byte at window position q sits at
// q mod 30, so a new window moves the frame by a fixed two bytes and adds its
// bytes unrotated. Only the value that closes first in a window can be over
// 32 bytes; its fold is rotated by its length before the window mod 30.
module kx_extract_fold (
  input  logic [255:0] data,
  input  logic [31:0]  valid,
  input  logic [31:0]  value_opens,
  input  logic [31:0]  value_ends,
  input  logic         value_start,
  input  logic [239:0] fold_carry,
  input  logic [4:0]   run_mod30,
  output logic [239:0] fold,
  output logic [239:0] fold_next
);

  logic [31:0]  end_seen;
  logic [31:0]  open_ahead;
  logic [31:0]  close_bytes;
  logic [31:0]  open_bytes;
  logic [239:0] close_fold;
  logic [239:0] open_fold;
  logic [239:0] framed;
  logic [239:0] rotated [6];

  function automatic logic [31:0] or_up(input logic [31:0] bits);
    logic [31:0] result;
    result = bits;
    for (int span = 1; span < 32; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  function automatic logic [31:0] or_down(input logic [31:0] bits);
    logic [31:0] result;
    result = bits;
    for (int span = 1; span < 32; span = span * 2) begin
      result = result | (result >> span);
    end
    return result;
  endfunction

  function automatic logic [239:0] fold_bytes(input logic [255:0] window, input logic [31:0] keep);
    logic [239:0] result;
    for (int j = 0; j < 30; j++) begin
      result[8*j +: 8] = window[8*j +: 8] & {8{keep[j]}};
    end
    for (int j = 0; j < 2; j++) begin
      result[8*j +: 8] = result[8*j +: 8] ^ (window[8*(j + 30) +: 8] & {8{keep[j + 30]}});
    end
    return result;
  endfunction

  // value bytes in this window
  always_comb begin
    end_seen = or_up(value_ends);
    open_ahead = or_down(value_opens);
    close_bytes = valid & ~end_seen & {32{value_start}};
    open_bytes = valid & ~open_ahead;
    close_fold = fold_bytes(data, close_bytes);
    open_fold = fold_bytes(data, open_bytes);
  end

  // move the frame by 32 bytes
  always_comb begin
    for (int j = 0; j < 30; j++) begin
      framed[8*j +: 8] = fold_carry[8*((j + 2) % 30) +: 8] ^ close_fold[8*j +: 8];
    end
    fold_next = value_start && !end_seen[31] ? framed : open_fold;
  end

  // rotate into value order
  always_comb begin
    rotated[0] = framed;
    for (int stage = 0; stage < 5; stage++) begin
      for (int i = 0; i < 30; i++) begin
        if (run_mod30[stage]) begin
          rotated[stage + 1][8*i +: 8] = rotated[stage][8*((i + 30 - ((1 << stage) % 30)) % 30) +: 8];
        end else begin
          rotated[stage + 1][8*i +: 8] = rotated[stage][8*i +: 8];
        end
      end
    end
    fold = rotated[5];
  end

endmodule
