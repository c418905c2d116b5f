// Next slot of a window: the lowest pending lookup terminator, the region
// masks before it and at it, and the fields the issue cycle needs from it.
// Everything that does not depend on the terminator is scanned for all bytes
// in parallel, so the terminator only selects. With no lookup pending the
// slot takes every mark above the previous terminator.
module kx_extract_select
  import kx_pkg::*;
(
  input  logic        hold,
  input  logic [31:0] remaining,
  input  logic [31:0] window_above,
  input  logic [31:0] window_begins,
  input  logic [31:0] window_kind_high,
  input  logic [31:0] window_kind_low,
  input  logic [31:0] window_prefixes,
  input  logic [31:0] window_firsts,
  input  logic [7:0]  window_length,
  input  logic        window_wrap,
  input  logic [31:0] scan_lookups,
  input  logic [31:0] scan_begins,
  input  logic [31:0] scan_kind_high,
  input  logic [31:0] scan_kind_low,
  input  logic [31:0] scan_prefixes,
  input  logic [31:0] scan_firsts,
  input  logic [7:0]  scan_length,
  input  logic        scan_wrap,

  output logic        found,
  output logic        several,
  output logic        last,
  output logic [31:0] rest,
  output logic [31:0] above_next,
  output logic [31:0] below,
  output logic [31:0] pre,
  output logic [31:0] post,
  output logic [4:0]  term,
  output logic [4:0]  start,
  output logic        carried,
  output logic        big,
  output logic        folded,
  output logic [5:0]  tail_offset,
  output logic [1:0]  kind,
  output logic        prefix,
  output logic        first
);

  logic [31:0] lookups;
  logic [31:0] above;
  logic [31:0] begins;
  logic [31:0] kind_high;
  logic [31:0] kind_low;
  logic [31:0] prefixes;
  logic [31:0] firsts;
  logic [7:0]  length;
  logic        wrap;
  logic [31:0] seen;
  logic [31:0] seen_before;
  logic [31:0] lowest;
  logic        begin_seen [6][32];
  logic [4:0]  begin_index [6][32];
  logic        begin_found [32];
  logic [4:0]  begin_below [32];
  logic [31:0] reach;

  function automatic logic [31:0] or_up(input logic [31:0] bits);
    logic [31:0] result;
    result = bits;
    for (int span = 1; span < 32; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // two or more set bits
  function automatic logic two_or_more(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0] two;
    any = bits;
    two = '0;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        two[i] = two[i] || two[i + span] || (any[i] && any[i + span]);
        any[i] = any[i] || any[i + span];
      end
    end
    return two[0];
  endfunction

  // the held window, or the new one when the front stages advance
  always_comb begin
    lookups = hold ? remaining : scan_lookups;
    above = hold ? window_above : '1;
    begins = hold ? window_begins : scan_begins;
    kind_high = hold ? window_kind_high : scan_kind_high;
    kind_low = hold ? window_kind_low : scan_kind_low;
    prefixes = hold ? window_prefixes : scan_prefixes;
    firsts = hold ? window_firsts : scan_firsts;
    length = hold ? window_length : scan_length;
    wrap = hold ? window_wrap : scan_wrap;
  end

  // lowest pending terminator
  always_comb begin
    seen = or_up(lookups);
    seen_before = seen << 1;
    lowest = lookups & ~seen_before;
    found = seen[31];
    several = two_or_more(lookups);
    last = !several;
    rest = lookups & ~lowest;
    below = ~seen;
    above_next = seen_before;
    pre = above & below;
    post = several ? lowest : seen;
  end

  // latest run begin below every byte
  // The byte indices are constants here, so most of the scan folds away.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      begin_seen[0][p] = begins[p];
      begin_index[0][p] = 5'(p);
    end
    for (int level = 0; level < 5; level++) begin
      for (int p = 0; p < 32; p++) begin
        if (p >= (1 << level) && !begin_seen[level][p]) begin
          begin_seen[level + 1][p] = begin_seen[level][p - (1 << level)];
          begin_index[level + 1][p] = begin_index[level][p - (1 << level)];
        end else begin
          begin_seen[level + 1][p] = begin_seen[level][p];
          begin_index[level + 1][p] = begin_index[level][p];
        end
      end
    end
    begin_found[0] = 1'b0;
    begin_below[0] = '0;
    for (int p = 1; p < 32; p++) begin
      begin_found[p] = begin_seen[5][p - 1];
      begin_below[p] = begin_index[5][p - 1];
    end
  end

  // fields at the terminator
  always_comb begin
    term = '0;
    start = '0;
    tail_offset = '0;
    carried = 1'b0;
    for (int p = 0; p < 32; p++) begin
      reach[p] = 9'(length) + 9'(p) > 9'd32;
      if (lowest[p]) begin
        term = term | 5'(p);
        start = start | begin_below[p];
        tail_offset = tail_offset | 6'((p + 26) % 64);
        carried = carried | !begin_found[p];
      end
    end
    kind = {|(lowest & kind_high), |(lowest & kind_low)};
    prefix = |(lowest & prefixes);
    first = |(lowest & firsts);
    big = carried && (wrap || |(lowest & reach));
    folded = big && kind == KIND_VALUE;
  end

endmodule
