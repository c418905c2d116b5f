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
  logic [5:0]  begin_event [32];
  logic [5:0]  begin_below [32];
  logic [5:0]  begin_unused;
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
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      begin_event[p] = {1'b1, 5'(p)};
    end
  end

  kx_extract_latest #(.WIDTH(6)) u_begin (
    .carry_value ('0),
    .event_seen  (begins),
    .event_value (begin_event),
    .prior       (begin_below),
    .final_value (begin_unused)
  );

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
        start = start | begin_below[p][4:0];
        tail_offset = tail_offset | 6'((p + 26) % 64);
        carried = carried | !begin_below[p][5];
      end
    end
    kind = {|(lowest & kind_high), |(lowest & kind_low)};
    prefix = |(lowest & prefixes);
    first = |(lowest & firsts);
    big = carried && (wrap || |(lowest & reach));
    folded = big && kind == KIND_VALUE;
  end

endmodule
