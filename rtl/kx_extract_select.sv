// Next slot of a window: the lowest pending lookup terminator, the region
// masks before it and at it, and the fields the issue cycle needs from it.
// Everything that does not depend on the terminator is scanned for all bytes
// in parallel, so the terminator only selects. With no lookup pending the
// slot takes every mark above the previous terminator.
module kx_extract_select
  import kx_pkg::*;
(
  input  logic [31:0] lookups,
  input  logic [31:0] above,
  input  logic [31:0] begins,
  input  logic [31:0] kind_high,
  input  logic [31:0] kind_low,
  input  logic [31:0] prefixes,
  input  logic [31:0] firsts,
  input  logic [7:0]  length,
  input  logic        wrap,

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
  // We scan here rather than in kx_extract_latest so that the constant byte
  // indices fold away inside a kept hierarchy.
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
