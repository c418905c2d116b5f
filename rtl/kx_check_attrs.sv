// Resolved side of the attribute buffer: per entry the URI and bound flag, and the pair
// relations for the expanded-name check at '>'.
// The first stage sends each arriving attribute with its static pair row (same local ID,
// different prefix ID, both prefixed plain attributes). We keep a pair bit that is true while
// both URIs are equal and have an ID, and rewrite it whenever either side's URI changes: on
// arrival, when a declaration rebinds a prefix, or when an entry is resolved again after an
// end tag changed the bindings under an unfinished tag.
module kx_check_attrs (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        clear,

  input  logic        arrive,
  input  logic [3:0]  arrive_slot,
  input  logic        arrive_r,
  input  logic [9:0]  arrive_prefix,
  input  logic [9:0]  arrive_local,
  input  logic [15:0] arrive_s,
  input  logic        declared,
  input  logic [15:0] declared_entries,
  input  logic        refresh,
  input  logic [9:0]  change_uri,
  input  logic        change_bound,
  input  logic        mark_stale,
  input  logic [1:0]  resend_take,

  output logic        unbound,
  output logic        duplicate,
  output logic        stale_any,
  output logic [9:0]  refresh_prefix,
  output logic        resend_one,
  output logic        resend_two,
  output logic [3:0]  resend_first,
  output logic [3:0]  resend_second,
  output logic [9:0]  resend_first_local,
  output logic [9:0]  resend_second_local
);

  localparam logic [9:0] NO_ID = kx_pkg::NO_ID;

  logic [15:0] valid;
  logic [15:0] resolvable;
  logic [15:0] bound;
  logic [15:0] stale;
  logic [15:0] resend;
  logic [9:0]  uri [16];
  logic [9:0]  prefix [16];
  logic [9:0]  local_id [16];
  logic [15:0] same_local [16];
  logic [15:0] equal_uri [16];

  // entries whose URI changes this cycle
  logic [15:0] arrive_one_hot;
  logic [15:0] refresh_one_hot;
  logic [15:0] change;
  logic [15:0] equal_change;
  logic        change_named;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < 16; i++) begin
      arrive_one_hot[i] = arrive & (arrive_slot == 4'(i));
      refresh_one_hot[i] = refresh & stale[i] & ~found;
      found = found | stale[i];
      equal_change[i] = uri[i] == change_uri;
    end
  end

  assign change = arrive_one_hot | refresh_one_hot | ({16{declared}} & declared_entries);
  assign change_named = change_uri != NO_ID;

  always_comb begin
    refresh_prefix = '0;
    for (int i = 0; i < 16; i++) begin
      refresh_prefix = refresh_prefix | ({10{refresh_one_hot[i]}} & prefix[i]);
    end
  end

  // next pair relations, lower triangle: row j holds the pairs with earlier entries i
  logic [15:0] same_next [16];
  logic [15:0] equal_next [16];
  logic [15:0] valid_next;
  logic [15:0] resolvable_next;
  logic [15:0] bound_next;

  assign valid_next = valid | arrive_one_hot;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      resolvable_next[j] = arrive_one_hot[j] ? arrive_r : resolvable[j];
      bound_next[j] = change[j] ? (declared | change_bound) : bound[j];
      for (int i = 0; i < 16; i++) begin
        if (i < j) begin
          same_next[j][i] = arrive_one_hot[j] ? arrive_s[i] : same_local[j][i];
          if (change[i] | change[j]) begin
            equal_next[j][i] = same_next[j][i] & change_named &
                               ((change[i] & change[j]) | (change[i] ? equal_change[j] : equal_change[i]));
          end else begin
            equal_next[j][i] = equal_uri[j][i];
          end
        end else begin
          same_next[j][i] = 1'b0;
          equal_next[j][i] = 1'b0;
        end
      end
    end
  end

  // checks at '>'
  always_comb begin
    duplicate = 1'b0;
    for (int j = 1; j < 16; j++) begin
      duplicate = duplicate | (valid_next[j] & (|equal_next[j]));
    end
  end

  assign unbound = |(valid_next & resolvable_next & ~bound_next);
  assign stale_any = |stale;

  // re-sent attributes, lowest entries first
  logic [15:0] resend_rest;

  always_comb begin
    logic found;
    found = 1'b0;
    resend_first = '0;
    for (int i = 15; i >= 0; i--) begin
      if (resend[i]) begin
        resend_first = 4'(i);
      end
    end
    resend_rest = resend & ~(16'd1 << resend_first);
    resend_second = '0;
    for (int i = 15; i >= 0; i--) begin
      if (resend_rest[i]) begin
        resend_second = 4'(i);
      end
    end
  end

  assign resend_one = |resend;
  assign resend_two = |resend_rest;
  assign resend_first_local = local_id[resend_first];
  assign resend_second_local = local_id[resend_second];

  // state
  always_ff @(posedge clk) begin
    if (!rst_n_sync || clear) begin
      valid <= '0;
      stale <= '0;
      resend <= '0;
    end else begin
      valid <= valid_next;
      if (mark_stale) begin
        stale <= valid_next & resolvable_next;
      end else begin
        stale <= stale & ~refresh_one_hot;
      end
      if (declared) begin
        resend <= declared_entries & ~equal_change;
      end else if (resend_take == 2'd2) begin
        resend <= resend_rest & ~(16'd1 << resend_second);
      end else if (resend_take == 2'd1) begin
        resend <= resend_rest;
      end
    end
  end

  always_ff @(posedge clk) begin
    resolvable <= resolvable_next;
    bound <= bound_next;
    for (int j = 0; j < 16; j++) begin
      same_local[j] <= same_next[j];
      equal_uri[j] <= equal_next[j];
      if (change[j]) begin
        uri[j] <= change_uri;
      end
      if (arrive_one_hot[j]) begin
        prefix[j] <= arrive_prefix;
        local_id[j] <= arrive_local;
      end
    end
  end

endmodule
