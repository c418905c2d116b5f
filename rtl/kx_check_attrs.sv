// Resolved side of the attribute buffer: per entry the URI and bound flag, and the pair
// relations for the expanded-name check at '>'.
// The first stage sends each arriving attribute with its static pair row (same local ID,
// different prefix ID, both prefixed plain attributes). We keep a pair bit that is true while
// both URIs are equal and have an ID, and rewrite it whenever either side's URI changes: when
// a declaration rebinds a prefix, and a cycle after an entry arrives or is resolved again
// after an end tag changed the bindings under an unfinished tag. That cycle of delay keeps
// the binding lookup and the URI compares in separate cycles; the checks at '>' see the
// delayed entry through the same pending compare.
module kx_check_attrs (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        clear,
  input  logic        step,

  input  logic        arrive,
  input  logic [3:0]  arrive_slot,
  input  logic        arrive_r,
  input  logic [9:0]  arrive_prefix,
  input  logic [9:0]  arrive_local,
  input  logic [15:0] arrive_s,
  input  logic [9:0]  arrive_uri,
  input  logic        arrive_bound,
  input  logic        close_check,
  input  logic        declared,
  input  logic [15:0] declared_entries,
  input  logic [9:0]  declared_uri,
  input  logic        refresh,
  input  logic [9:0]  refresh_uri,
  input  logic        refresh_bound,
  input  logic        mark_stale,
  input  logic [1:0]  resend_take,

  output logic        unbound_held,
  output logic        duplicate_held,
  output logic        late_unbound,
  output logic        late_duplicate,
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

  // the entry resolved last cycle
  logic        pending;
  logic [3:0]  pending_slot;
  logic [9:0]  pending_uri;
  logic [15:0] pending_s;
  logic        pending_r;
  logic        pending_bound;
  logic        late_check;

  // URI compares
  logic [15:0] declared_one_hot;
  logic [15:0] pending_one_hot;
  logic [15:0] equal_declared;
  logic [15:0] equal_pending;
  logic [15:0] arrive_one_hot;
  logic [15:0] refresh_one_hot;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < 16; i++) begin
      arrive_one_hot[i] = arrive & (arrive_slot == 4'(i));
      refresh_one_hot[i] = refresh & stale[i] & ~found;
      found = found | stale[i];
      pending_one_hot[i] = pending & (pending_slot == 4'(i));
      equal_declared[i] = uri[i] == declared_uri;
      equal_pending[i] = uri[i] == pending_uri;
    end
  end

  assign declared_one_hot = {16{declared}} & declared_entries;

  // next pair relations, row j against earlier entries
  logic [15:0] equal_next [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= j) begin
          equal_next[j][i] = 1'b0;
        end else if (declared_one_hot[i] | declared_one_hot[j]) begin
          equal_next[j][i] = same_local[j][i] & (declared_uri != NO_ID) &
                             ((declared_one_hot[i] & declared_one_hot[j]) |
                              (declared_one_hot[i] ? equal_declared[j] : equal_declared[i]));
        end else if (pending_one_hot[i] | pending_one_hot[j]) begin
          equal_next[j][i] = same_local[j][i] & (pending_uri != NO_ID) &
                             (pending_one_hot[i] ? equal_pending[j] : equal_pending[i]);
        end else begin
          equal_next[j][i] = equal_uri[j][i];
        end
      end
    end
  end

  // checks at '>', pending entry included
  always_comb begin
    duplicate_held = 1'b0;
    for (int j = 1; j < 16; j++) begin
      duplicate_held = duplicate_held | (valid[j] & (|equal_next[j]));
    end
  end

  assign unbound_held = |(valid & resolvable & ~bound);

  // An attribute whose value ended with its tag's '>' is checked a cycle late.
  assign late_duplicate = late_check & pending_r & (pending_uri != NO_ID) & (|(pending_s & equal_pending));
  assign late_unbound = late_check & pending_r & ~pending_bound;

  // We prepare the next refresh's prefix a cycle ahead, so that it comes from a register.
  logic [15:0] valid_next;
  logic [15:0] resolvable_next;
  logic [15:0] stale_next;
  logic [9:0]  refresh_prefix_next;

  assign valid_next = valid | arrive_one_hot;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      resolvable_next[j] = arrive_one_hot[j] ? arrive_r : resolvable[j];
    end
  end

  assign stale_next = mark_stale ? (valid_next & resolvable_next) : (stale & ~refresh_one_hot);

  always_comb begin
    logic found;
    found = 1'b0;
    refresh_prefix_next = '0;
    for (int i = 0; i < 16; i++) begin
      if (stale_next[i] & ~found) begin
        refresh_prefix_next = arrive_one_hot[i] ? arrive_prefix : prefix[i];
      end
      found = found | stale_next[i];
    end
  end

  // re-sent attributes, lowest entries first
  logic [15:0] resend_rest;

  always_comb begin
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

  assign resend_two = |resend_rest;
  assign resend_first_local = local_id[resend_first];
  assign resend_second_local = local_id[resend_second];

  // control state
  logic [15:0] resend_next;

  always_comb begin
    resend_next = resend;
    if (declared) begin
      resend_next = declared_entries & ~equal_declared;
    end else if (resend_take == 2'd2) begin
      resend_next = resend_rest & ~(16'd1 << resend_second);
    end else if (resend_take == 2'd1) begin
      resend_next = resend_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync || clear) begin
      valid <= '0;
      stale <= '0;
      stale_any <= 1'b0;
      resend <= '0;
      resend_one <= 1'b0;
    end else begin
      valid <= valid_next;
      stale <= stale_next;
      stale_any <= |stale_next;
      resend <= resend_next;
      resend_one <= |resend_next;
    end
  end

  // The late check outlives the close's clear, and waits with a stalled second stage.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pending <= 1'b0;
      late_check <= 1'b0;
    end else begin
      pending <= arrive | refresh;
      if (step) begin
        late_check <= arrive & close_check;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      pending_slot <= arrive_slot;
      pending_uri <= arrive_uri;
      pending_s <= arrive_s;
      pending_r <= arrive_r;
      pending_bound <= arrive_bound;
    end else if (refresh) begin
      pending_uri <= refresh_uri;
      for (int i = 0; i < 16; i++) begin
        if (refresh_one_hot[i]) begin
          pending_slot <= 4'(i);
        end
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    refresh_prefix <= refresh_prefix_next;
    resolvable <= resolvable_next;
    for (int j = 0; j < 16; j++) begin
      equal_uri[j] <= equal_next[j];
      if (arrive_one_hot[j]) begin
        uri[j] <= arrive_uri;
        bound[j] <= arrive_bound;
        prefix[j] <= arrive_prefix;
        local_id[j] <= arrive_local;
        same_local[j] <= arrive_s;
      end else if (refresh_one_hot[j]) begin
        uri[j] <= refresh_uri;
        bound[j] <= refresh_bound;
      end else if (declared_one_hot[j]) begin
        uri[j] <= declared_uri;
        bound[j] <= 1'b1;
      end
    end
  end

endmodule
