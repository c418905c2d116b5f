// Value end and tag close summary of the two regions of a slot. The pre
// region runs from the first byte above the previous terminator to the
// terminator; the post region is the terminator byte, or everything from it
// when the slot is the window's last. We find the first marks of each region
// from byte-parallel scans, so only a few gates follow the terminator.
module kx_extract_region
  import kx_pkg::*;
(
  input  logic [31:0] above,
  input  logic [31:0] below,
  input  logic [31:0] lowest,
  input  logic        several,
  input  logic [31:0] value_ends,
  input  logic [31:0] value_empty,
  input  logic [31:0] value_decl,
  input  logic [31:0] close_high,
  input  logic [31:0] close_low,

  output logic        pre_vend,
  output logic        pre_empty,
  output logic        pre_declared,
  output logic [1:0]  pre_close,
  output logic        post_vend,
  output logic        post_empty,
  output logic        post_declared,
  output logic [1:0]  post_close
);

  logic [31:0] closes;
  logic [31:0] ends_above;
  logic [31:0] closes_above;
  logic [31:0] first_end;
  logic [31:0] first_close;
  logic [2:0]  end_event [32];
  logic [2:0]  close_event [32];
  logic [2:0]  end_later [32];
  logic [2:0]  close_later [32];
  logic [2:0]  end_from [32];
  logic [2:0]  close_from [32];
  logic [2:0]  end_unused;
  logic [2:0]  close_unused;
  logic [31:0] ends_reversed;
  logic [31:0] closes_reversed;
  logic [2:0]  end_event_reversed [32];
  logic [2:0]  close_event_reversed [32];
  logic [2:0]  end_later_reversed [32];
  logic [2:0]  close_later_reversed [32];
  logic [31:0] end_from_seen;
  logic [31:0] end_from_empty;
  logic [31:0] end_from_declared;
  logic [31:0] close_from_high;
  logic [31:0] close_from_low;

  function automatic logic [31:0] or_up(input logic [31:0] bits);
    logic [31:0] result;
    result = bits;
    for (int span = 1; span < 32; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // pre: the first marks above the previous terminator, if below this one
  always_comb begin
    closes = close_high | close_low;
    ends_above = value_ends & above;
    closes_above = closes & above;
    first_end = ends_above & ~(or_up(ends_above) << 1);
    first_close = closes_above & ~(or_up(closes_above) << 1);
    pre_vend = |(first_end & below);
    pre_empty = |(first_end & below & value_empty);
    pre_declared = |(first_end & below & value_decl);
    pre_close = {|(first_close & below & close_high), |(first_close & below & close_low)};
  end

  // first marks at or after every byte, from a scan down from byte 31
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      end_event[p] = {1'b1, value_empty[p], value_decl[p]};
      close_event[p] = {1'b1, close_high[p], close_low[p]};
    end
    for (int p = 0; p < 32; p++) begin
      ends_reversed[p] = value_ends[31 - p];
      closes_reversed[p] = closes[31 - p];
      end_event_reversed[p] = end_event[31 - p];
      close_event_reversed[p] = close_event[31 - p];
    end
  end

  kx_extract_latest #(.WIDTH(3)) u_end_later (
    .carry_value ('0),
    .event_seen  (ends_reversed),
    .event_value (end_event_reversed),
    .prior       (end_later_reversed),
    .final_value (end_unused)
  );

  kx_extract_latest #(.WIDTH(3)) u_close_later (
    .carry_value ('0),
    .event_seen  (closes_reversed),
    .event_value (close_event_reversed),
    .prior       (close_later_reversed),
    .final_value (close_unused)
  );

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      end_later[p] = end_later_reversed[31 - p];
      close_later[p] = close_later_reversed[31 - p];
      end_from[p] = value_ends[p] ? end_event[p] : end_later[p];
      close_from[p] = closes[p] ? close_event[p] : close_later[p];
      end_from_seen[p] = end_from[p][2];
      end_from_empty[p] = end_from[p][1];
      end_from_declared[p] = end_from[p][0];
      close_from_high[p] = close_from[p][1];
      close_from_low[p] = close_from[p][0];
    end
  end

  // post: the terminator byte, or the first marks from it on for the last slot
  always_comb begin
    if (several) begin
      post_vend = |(lowest & value_ends);
      post_empty = |(lowest & value_empty);
      post_declared = |(lowest & value_decl);
      post_close = {|(lowest & close_high), |(lowest & close_low)};
    end else begin
      post_vend = |(lowest & end_from_seen);
      post_empty = |(lowest & end_from_empty);
      post_declared = |(lowest & end_from_declared);
      post_close = {|(lowest & close_from_high), |(lowest & close_from_low)};
    end
  end

endmodule
