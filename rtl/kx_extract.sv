// Extractor: turns each classified window into slots for the symbol table,
// one lookup per slot and one slot per cycle. When a window is loaded we scan
// all its bytes at once and keep per-byte vectors, and a descriptor register
// always holds the next slot's terminator and region masks, so an issue cycle
// only aligns the name from the two-window funnel, hashes it and sums its
// regions. The hold register stops the front stages whenever the window still
// has slots to issue or the cycle ahead must be a hole. It also holds the port
// while the events of the slots already issued would keep a tag waiting at the
// event port past the cycle that the latency limit leaves free.
module kx_extract
  import kx_pkg::*;
(
  input  logic         clk,
  input  logic         front_clk,
  input  logic         rst_n_sync,

  input  logic         class_valid,
  input  logic [255:0] class_data,
  input  logic [5:0]   class_bytes,
  input  logic         class_last,
  input  logic         class_legal,
  input  logic [3:0]   class_prev_state,
  input  logic [127:0] class_states,
  input  logic [31:0]  class_errors,

  input  logic         insert_miss,
  input  logic         back_pressure,
  output logic         hold,
  output logic         port_hold,
  output slot_t        slot,
  output logic         busy
);

  localparam logic [47:0] XML_URI_TAIL = XML_URI[8*30 +: 48];
  localparam logic [239:0] XML_URI_FOLD = XML_URI_KEY[255:16];
  localparam logic [231:0] XMLNS_URI_TEXT = XMLNS_URI_KEY[231:0];

  // window carry
  logic [39:0]  tail_data;
  logic [5:0]   tail_name;
  logic [7:0]   run_length;
  logic         run_wrap;
  logic [4:0]   run_mod30;
  logic         run_first;
  logic         attr_prefix;
  logic         attr_prefix_xmlns;
  logic         attr_decl;
  logic [239:0] fold_carry;

  // window scan
  logic [31:0]  scan_valid;
  logic [31:0]  scan_lookups;
  logic [31:0]  scan_begins;
  logic [31:0]  scan_kind_high;
  logic [31:0]  scan_kind_low;
  logic [31:0]  scan_prefixes;
  logic [31:0]  scan_firsts;
  logic [31:0]  scan_text_plus;
  logic [31:0]  scan_text_minus;
  logic [31:0]  scan_value_opens;
  logic [31:0]  scan_value_ends;
  logic [31:0]  scan_value_empty;
  logic [31:0]  scan_value_decl;
  logic [31:0]  scan_value_prefixed;
  logic [31:0]  scan_close_high;
  logic [31:0]  scan_close_low;
  logic [31:0]  scan_syntax;
  logic         scan_value_start;
  logic         scan_unclosed;
  logic [39:0]  tail_data_next;
  logic [5:0]   tail_name_next;
  logic [7:0]   run_length_next;
  logic         run_wrap_next;
  logic [4:0]   run_mod30_next;
  logic         run_first_next;
  logic         attr_prefix_next;
  logic         attr_prefix_xmlns_next;
  logic         attr_decl_next;
  logic [239:0] scan_fold;
  logic [239:0] fold_next;

  // window register
  logic [255:0] current;
  logic [255:0] previous;
  logic         current_filled;
  logic [5:0]   window_bytes;
  logic         window_last;
  logic         window_legal;
  logic         window_unclosed;
  logic [7:0]   window_length;
  logic         window_wrap;
  logic [5:0]   window_offset;
  logic [239:0] window_fold;
  logic [31:0]  window_begins;
  logic [31:0]  window_kind_high;
  logic [31:0]  window_kind_low;
  logic [31:0]  window_prefixes;
  logic [31:0]  window_firsts;
  logic [31:0]  window_text_plus;
  logic [31:0]  window_text_minus;
  logic [31:0]  window_value_ends;
  logic [31:0]  window_value_empty;
  logic [31:0]  window_value_decl;
  logic [31:0]  window_value_prefixed;
  logic [31:0]  window_close_high;
  logic [31:0]  window_close_low;
  logic [31:0]  window_syntax;

  // next slot
  logic         select_found;
  logic         select_several;
  logic         select_last;
  logic [31:0]  select_rest;
  logic [31:0]  select_above;
  logic [31:0]  select_below;
  logic [31:0]  select_pre;
  logic [31:0]  select_post;
  logic [4:0]   select_term;
  logic [4:0]   select_start;
  logic         select_carried;
  logic         select_big;
  logic         select_folded;
  logic [5:0]   select_tail_offset;
  logic [1:0]   select_kind;
  logic         select_prefix;
  logic         select_first;

  // slot descriptor
  logic         pending;
  logic         slot_lookup;
  logic [4:0]   slot_term;
  logic [4:0]   slot_start;
  logic         slot_carried;
  logic         slot_big;
  logic         slot_folded;
  logic [5:0]   slot_tail_offset;
  logic [1:0]   slot_kind;
  logic         slot_prefix;
  logic         slot_first;
  logic [31:0]  slot_pre;
  logic [31:0]  slot_post;
  logic [31:0]  slot_below;
  logic         slot_window_first;
  logic         slot_window_last;
  logic [31:0]  remaining;
  logic [31:0]  above;

  // issue
  logic         hole;
  logic         issue;
  logic [8:0]   carried_length;
  logic [4:0]   inner_length;
  logic [7:0]   length;
  logic         value;
  logic [5:0]   offset;
  logic [511:0] funnel;
  logic [255:0] aligned;
  logic [255:0] key;
  logic [5:0]   key_length;
  logic [31:0]  hash;
  logic         xmlns_uri;
  logic         xml_uri;
  logic         document_end;
  logic [15:0]  errors;
  logic         pre_vend;
  logic         pre_empty;
  logic         pre_declared;
  logic         pre_prefixed;
  logic [1:0]   pre_close;
  logic signed [6:0] pre_text;
  logic         post_vend;
  logic         post_empty;
  logic         post_declared;
  logic         post_prefixed;
  logic [1:0]   post_close;
  logic signed [6:0] post_text;

  // holes and hold
  logic [5:0]   close_owed;
  logic         close_owes;
  logic [5:0]   owed;
  logic [5:0]   owed_base;
  logic [5:0]   owed_close;
  logic [5:0]   owed_next;
  logic         hole_next;
  logic         more_next;
  logic         hold_next;
  logic         close_before;
  logic         close_hold;
  logic         close_hold_next;
  logic         issued_pre_prefixed;
  logic         issued_post_prefixed;
  logic [4:0]   resent;
  logic [3:0]   resend_holes;
  logic [3:0]   resend_left;
  logic [3:0]   resend_left_next;

  // event port model
  logic [9:0]   port_text;
  logic [9:0]   port_depth;
  logic         port_prefixed;
  logic         prefixed_after;
  logic [9:0]   text_after_pre;
  logic [9:0]   text_after_post;
  logic [9:0]   depth_after;
  logic         pre_long;
  logic         post_long;
  logic         slot_error;
  logic [4:0]   slot_events;
  logic [4:0]   tag_ahead;
  logic         slot_tag;
  logic [5:0]   port_backlog;
  logic [6:0]   port_total;
  logic [6:0]   tag_reach;
  logic [5:0]   tag_late;
  logic [5:0]   port_owed;
  logic [5:0]   port_owed_next;
  logic         event_hold;

  kx_extract_scan u_scan (
    .data                   (class_data),
    .bytes                  (class_bytes),
    .prev_state             (class_prev_state),
    .states                 (class_states),
    .errors                 (class_errors),
    .tail_data              (tail_data),
    .tail_name              (tail_name),
    .run_length             (run_length),
    .run_wrap               (run_wrap),
    .run_mod30              (run_mod30),
    .run_first              (run_first),
    .attr_prefix            (attr_prefix),
    .attr_prefix_xmlns      (attr_prefix_xmlns),
    .attr_decl              (attr_decl),
    .valid                  (scan_valid),
    .lookups                (scan_lookups),
    .begins                 (scan_begins),
    .kind_high              (scan_kind_high),
    .kind_low               (scan_kind_low),
    .prefixes               (scan_prefixes),
    .firsts                 (scan_firsts),
    .text_plus              (scan_text_plus),
    .text_minus             (scan_text_minus),
    .value_opens            (scan_value_opens),
    .value_ends             (scan_value_ends),
    .value_empty            (scan_value_empty),
    .value_decl             (scan_value_decl),
    .value_prefixed         (scan_value_prefixed),
    .close_high             (scan_close_high),
    .close_low              (scan_close_low),
    .syntax                 (scan_syntax),
    .value_start            (scan_value_start),
    .unclosed               (scan_unclosed),
    .tail_data_next         (tail_data_next),
    .tail_name_next         (tail_name_next),
    .run_length_next        (run_length_next),
    .run_wrap_next          (run_wrap_next),
    .run_mod30_next         (run_mod30_next),
    .run_first_next         (run_first_next),
    .attr_prefix_next       (attr_prefix_next),
    .attr_prefix_xmlns_next (attr_prefix_xmlns_next),
    .attr_decl_next         (attr_decl_next)
  );

  kx_extract_fold u_fold (
    .data        (class_data),
    .valid       (scan_valid),
    .value_opens (scan_value_opens),
    .value_ends  (scan_value_ends),
    .value_start (scan_value_start),
    .fold_carry  (fold_carry),
    .run_mod30   (run_mod30),
    .fold        (scan_fold),
    .fold_next   (fold_next)
  );

  // document carry
  always_ff @(posedge front_clk) begin
    if (!rst_n_sync || (class_valid && class_last)) begin
      tail_data <= '0;
      tail_name <= '0;
      run_first <= 1'b1;
      attr_prefix <= 1'b0;
      attr_prefix_xmlns <= 1'b0;
      attr_decl <= 1'b0;
    end else if (class_valid && class_bytes != 6'd0) begin
      tail_data <= tail_data_next;
      tail_name <= tail_name_next;
      run_first <= run_first_next;
      attr_prefix <= attr_prefix_next;
      attr_prefix_xmlns <= attr_prefix_xmlns_next;
      attr_decl <= attr_decl_next;
    end
  end

  always_ff @(posedge front_clk) begin
    if (class_valid && class_bytes != 6'd0) begin
      run_length <= run_length_next;
      run_wrap <= run_wrap_next;
      run_mod30 <= run_mod30_next;
      fold_carry <= fold_next;
    end
  end

  // funnel
  // An illegal beat brings no bytes, so the funnel keeps the last window that had some.
  always_ff @(posedge front_clk) begin
    if (class_valid) begin
      current <= class_data;
      current_filled <= class_bytes != 6'd0;
      if (current_filled) begin
        previous <= current;
      end
    end
  end

  // window register
  // We load it on every front clock; what it takes without class_valid never issues.
  always_ff @(posedge front_clk) begin
    window_bytes <= class_bytes;
    window_last <= class_last;
    window_legal <= class_legal;
    window_unclosed <= scan_unclosed;
    window_length <= run_length;
    window_wrap <= run_wrap;
    window_offset <= 6'd32 - run_length[5:0];
    window_fold <= scan_fold;
    window_begins <= scan_begins;
    window_kind_high <= scan_kind_high;
    window_kind_low <= scan_kind_low;
    window_prefixes <= scan_prefixes;
    window_firsts <= scan_firsts;
    window_text_plus <= scan_text_plus;
    window_text_minus <= scan_text_minus;
    window_value_ends <= scan_value_ends;
    window_value_empty <= scan_value_empty;
    window_value_decl <= scan_value_decl;
    window_value_prefixed <= scan_value_prefixed;
    window_close_high <= scan_close_high;
    window_close_low <= scan_close_low;
    window_syntax <= scan_syntax;
  end

  // next slot
  kx_extract_select u_select (
    .hold             (hold),
    .remaining        (remaining),
    .window_above     (above),
    .window_begins    (window_begins),
    .window_kind_high (window_kind_high),
    .window_kind_low  (window_kind_low),
    .window_prefixes  (window_prefixes),
    .window_firsts    (window_firsts),
    .window_length    (window_length),
    .window_wrap      (window_wrap),
    .scan_lookups     (scan_lookups),
    .scan_begins      (scan_begins),
    .scan_kind_high   (scan_kind_high),
    .scan_kind_low    (scan_kind_low),
    .scan_prefixes    (scan_prefixes),
    .scan_firsts      (scan_firsts),
    .scan_length      (run_length),
    .scan_wrap        (run_wrap),
    .found            (select_found),
    .several          (select_several),
    .last             (select_last),
    .rest             (select_rest),
    .above_next       (select_above),
    .below            (select_below),
    .pre              (select_pre),
    .post             (select_post),
    .term             (select_term),
    .start            (select_start),
    .carried          (select_carried),
    .big              (select_big),
    .folded           (select_folded),
    .tail_offset      (select_tail_offset),
    .kind             (select_kind),
    .prefix           (select_prefix),
    .first            (select_first)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pending <= 1'b0;
    end else if (!(hold && hole)) begin
      pending <= hold || class_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!(hold && hole)) begin
      slot_lookup <= select_found;
      slot_term <= select_term;
      slot_start <= select_start;
      slot_carried <= select_carried;
      slot_big <= select_big;
      slot_folded <= select_folded;
      slot_tail_offset <= select_tail_offset;
      slot_kind <= select_kind;
      slot_prefix <= select_prefix;
      slot_first <= select_first;
      slot_pre <= select_pre;
      slot_post <= select_post;
      slot_below <= select_below;
      slot_window_first <= !hold;
      slot_window_last <= select_last;
      remaining <= select_rest;
      above <= select_above;
    end
  end

  // length and funnel offset
  always_comb begin
    issue = pending && !hole;
    carried_length = {1'b0, window_length} + {4'd0, slot_term};
    inner_length = slot_term - slot_start;
    length = slot_carried ? carried_length[7:0] : {3'd0, inner_length};
    value = slot_kind == KIND_VALUE;
    if (slot_folded) begin
      offset = slot_tail_offset;
    end else if (slot_carried) begin
      offset = window_offset;
    end else begin
      offset = {1'b1, slot_start};
    end
    for (int p = 0; p < 32; p++) begin
      funnel[256 + 8*p +: 8] = current[8*p +: 8] & {8{slot_below[p]}};
    end
    funnel[255:0] = previous;
  end

  kx_extract_align u_align (
    .funnel  (funnel),
    .offset  (offset),
    .aligned (aligned)
  );

  // key, hash and reserved URIs
  always_comb begin
    key = slot_folded ? {window_fold, length, 8'hFF} : aligned;
    key_length = slot_folded ? 6'd32 : length[5:0];
    hash = key_hash(key, key_length);
    xmlns_uri = value && !slot_big && length == 8'd29 && aligned[231:0] == XMLNS_URI_TEXT;
    xml_uri = slot_folded && !window_wrap && carried_length == 9'd36 && window_fold == XML_URI_FOLD &&
              aligned[47:0] == XML_URI_TAIL;
  end

  // regions
  kx_extract_region u_pre (
    .mask        (slot_pre),
    .value_ends  (window_value_ends),
    .value_empty (window_value_empty),
    .value_decl  (window_value_decl),
    .value_prefixed (window_value_prefixed),
    .close_high  (window_close_high),
    .close_low   (window_close_low),
    .vend        (pre_vend),
    .empty       (pre_empty),
    .declared    (pre_declared),
    .prefixed    (pre_prefixed),
    .close       (pre_close)
  );

  kx_extract_region u_post (
    .mask        (slot_post),
    .value_ends  (window_value_ends),
    .value_empty (window_value_empty),
    .value_decl  (window_value_decl),
    .value_prefixed (window_value_prefixed),
    .close_high  (window_close_high),
    .close_low   (window_close_low),
    .vend        (post_vend),
    .empty       (post_empty),
    .declared    (post_declared),
    .prefixed    (post_prefixed),
    .close       (post_close)
  );

  kx_extract_text u_pre_text (
    .mask       (slot_pre),
    .text_plus  (window_text_plus),
    .text_minus (window_text_minus),
    .text       (pre_text)
  );

  kx_extract_text u_post_text (
    .mask       (slot_post),
    .text_plus  (window_text_plus),
    .text_minus (window_text_minus),
    .text       (post_text)
  );

  always_comb begin
    document_end = slot_window_last && window_last;
    errors = '0;
    errors[ERR_PROTOCOL] = slot_window_first && !window_legal;
    errors[ERR_SYNTAX] = |(window_syntax & (slot_pre | slot_post));
  end

  // slot register
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      slot.valid <= 1'b0;
    end else begin
      slot.valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    slot.lookup <= slot_lookup;
    slot.kind <= slot_kind;
    slot.prefix <= slot_prefix;
    slot.first <= slot_first;
    slot.long_name <= !value && slot_big;
    slot.xml_uri <= xml_uri;
    slot.xmlns_uri <= xmlns_uri;
    slot.key <= key;
    slot.length <= key_length;
    slot.set_index <= hash_set(hash);
    slot.signature <= hash_signature(hash);
    slot.pre <= '{pre_vend, pre_empty, pre_close, pre_text};
    slot.post <= '{post_vend, post_empty, post_close, post_text};
    slot.errors <= errors;
    slot.window_first <= slot_window_first;
    slot.window_bytes <= window_bytes;
    slot.document_end <= document_end;
    slot.unclosed_state <= document_end && window_unclosed;
    issued_pre_prefixed <= pre_prefixed;
    issued_post_prefixed <= post_prefixed;
  end

  // close holes
  kx_extract_holes u_holes (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .issue         (issue),
    .document_end  (document_end),
    .pre_vend      (pre_vend),
    .pre_declared  (pre_declared),
    .pre_prefixed  (pre_prefixed),
    .pre_close     (pre_close),
    .post_vend     (post_vend),
    .post_declared (post_declared),
    .post_prefixed (post_prefixed),
    .post_close    (post_close),
    .post_chardata (|(window_text_plus & slot_post)),
    .pre_count     (pre_text),
    .post_count    (post_text),
    .owed          (close_owed),
    .owes_before   (close_before),
    .owes          (close_owes)
  );

  // re-sent attributes
  kx_extract_resends u_resends (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .slot          (slot),
    .pre_prefixed  (issued_pre_prefixed),
    .post_prefixed (issued_post_prefixed),
    .resent        (resent),
    .holes         (resend_holes)
  );

  // pending character data after a region's text, held between 0 and 1023
  function automatic logic [9:0] text_step(input logic [9:0] base, input logic signed [6:0] step);
    logic signed [11:0] sum;
    sum = $signed({2'b00, base}) + 12'(step);
    if (sum[11]) begin
      return 10'd0;
    end
    return sum[10] ? 10'd1023 : sum[9:0];
  endfunction

  // event port model
  // We count the events that each slot will bring and run them through a model of the event
  // port that takes them six cycles after the slot register: two a beat, a DOC_END ending its
  // beat, one beat a cycle. port_backlog is the events still ahead of the next slot's. The
  // checker decides most errors by comparing names, which we cannot, so an ERROR is counted
  // for the errors that the marks show, and at a document's end whenever its last slot
  // carries an end tag, a value end or the close of an element with a prefix. The text and
  // depth counts mirror the checker's so that the TEXT events and the depth errors come out
  // the same.
  always_comb begin
    logic        pre_closes;
    logic        post_closes;
    logic [9:0]  depth_step;
    logic        underflow;
    logic        named_close;

    pre_closes = slot.pre.close != CLOSE_NONE;
    post_closes = slot.post.close != CLOSE_NONE;

    // A region's character data follows its close, so a close takes the text before the region.
    pre_long = pre_closes && port_text[9:8] != 2'd0;
    text_after_pre = text_step(pre_closes ? 10'd0 : port_text, slot.pre.text);
    post_long = post_closes && text_after_pre[9:8] != 2'd0;
    text_after_post = text_step(post_closes ? 10'd0 : text_after_pre, slot.post.text);

    // depth before and after each close
    underflow = 1'b0;
    depth_step = port_depth;
    if (slot.pre.close == CLOSE_START) begin
      depth_step = depth_step + 10'(depth_step != 10'd1023);
    end else if (slot.pre.close == CLOSE_END) begin
      underflow = depth_step == 10'd0;
      depth_step = depth_step - 10'(depth_step != 10'd0);
    end
    if (slot.post.close == CLOSE_START) begin
      depth_step = depth_step + 10'(depth_step != 10'd1023);
    end else if (slot.post.close == CLOSE_END) begin
      underflow = underflow || depth_step == 10'd0;
      depth_step = depth_step - 10'(depth_step != 10'd0);
    end
    depth_after = depth_step;

    // An end tag may mismatch, a value end may repeat a name, and the start or empty-element
    // tag of an element with a prefix may find it unbound. The local part of such an element's
    // name is a lookup that is not the first of its name.
    prefixed_after = (slot.lookup && slot.kind == KIND_ELEM) ? !slot.first : port_prefixed;
    named_close = slot.pre.close == CLOSE_END || slot.post.close == CLOSE_END ||
                  (pre_closes && port_prefixed) || (post_closes && prefixed_after);
    slot_error = slot.errors != 16'd0 || slot.long_name || underflow ||
                 (slot.document_end && (slot.unclosed_state || depth_after != 10'd0 || named_close ||
                                        slot.pre.vend || slot.post.vend));
    slot_events = 5'(slot.pre.vend) + 5'(pre_long) + 5'(pre_closes) + 5'(slot.post.vend) + 5'(post_long) +
                  5'(post_closes) + 5'(slot_error) + resent +
                  (slot.document_end ? 5'd1 + 5'(text_after_post != 10'd0) : 5'd0);
    // The re-sent ATTR events follow their declaration's value end, ahead of a close after it.
    tag_ahead = post_closes ? 5'(slot.pre.vend) + 5'(pre_long) + 5'(pre_closes) + 5'(slot.post.vend) + 5'(post_long) +
                              resent :
                              5'(slot.pre.vend) + 5'(pre_long);
    slot_tag = slot.valid && (pre_closes || post_closes);
  end

  // A tag whose beat has d > 1 beats ahead of it leaves d - 1 cycles past its free cycle,
  // and the port is held for those cycles from the one after the tag's slot, so that they
  // fall inside its window's latency count. A later tag's beat leaves no earlier, so its
  // hold always reaches as far as the one before it. The port is held with or without a
  // window in front, because the count takes every cycle with s_axis_tready low, and a
  // window that waits takes the hold as holes.
  always_comb begin
    port_total = {1'b0, port_backlog} + (slot.valid ? 7'(slot_events) : 7'd0);
    if (slot.valid && slot.document_end) begin
      port_total = port_total + 7'(port_total[0]);
    end
    tag_reach = {1'b0, port_backlog} + 7'(tag_ahead);
    tag_late = tag_reach[6:1];
    if (slot_tag && tag_late > 6'd1) begin
      port_owed_next = tag_late - 6'd1;
    end else begin
      port_owed_next = port_owed - 6'(port_owed != 6'd0);
    end
    event_hold = port_owed > 6'd1 || (slot_tag && tag_reach > 7'd3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      port_backlog <= '0;
      port_owed <= '0;
      port_text <= '0;
      port_depth <= '0;
      port_prefixed <= 1'b0;
    end else begin
      if (port_total > 7'd65) begin
        port_backlog <= 6'd63;
      end else begin
        port_backlog <= (port_total > 7'd2) ? 6'(port_total - 7'd2) : 6'd0;
      end
      port_owed <= port_owed_next;
      if (slot.valid) begin
        port_text <= slot.document_end ? 10'd0 : text_after_post;
        port_depth <= slot.document_end ? 10'd0 : depth_after;
        port_prefixed <= prefixed_after && !slot.document_end;
      end
    end
  end

  // hold for the next cycle
  // The close holes of an issued slot are registered apart and added to the other holes
  // owed one cycle later, because their count comes at the end of the slot's region logic.
  // The sum follows the same recurrence as a single count would.
  // We read owed_next != 0 without its adders: an issue cycle always starts
  // with no hole owed, and a hole cycle owes no close holes.
  assign owed = owed_base + owed_close;

  always_comb begin
    owed_next = owed - 6'(owed != 6'd0) + 6'(insert_miss) + 6'(resend_holes);
    hole_next = back_pressure || insert_miss || owed > 6'd1 || (issue && close_owes) || event_hold ||
                resend_holes != 4'd0;
    more_next = hold && hole ? select_found : select_several;
    hold_next = (hold || class_valid) && (hole_next || more_next);
  end

  // The holes of a slot pay for the restores and second operations that its last tag may
  // wait for, but with no window behind the slot, at a document's end or while the source
  // pauses, hold stays low and they do not show. We hold the port for them from a register of
  // its own, so that hold still means that a window waits. Only a slot that owes holes ahead
  // of its last close does so, because the restores after that close delay no tag until the
  // next slot, which waits for its window anyway.
  assign close_hold_next = (issue && close_before) || (close_hold && owed > 6'd1);

  // A re-sending declaration owes its holes from the slot register, a cycle after its issue,
  // so the slot behind it may already have issued and then waits for them in the checker's
  // queue. We hold the port for those holes with or without a window, so that the tags of
  // that slot count them.
  assign resend_left_next = (resend_holes != 4'd0) ? resend_holes : resend_left - 4'(resend_left != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      owed_base <= '0;
      owed_close <= '0;
      hole <= 1'b0;
      hold <= 1'b0;
      close_hold <= 1'b0;
      resend_left <= '0;
      port_hold <= 1'b0;
    end else begin
      owed_base <= owed_next;
      owed_close <= issue ? close_owed : 6'd0;
      hole <= hole_next;
      hold <= hold_next;
      close_hold <= close_hold_next;
      resend_left <= resend_left_next;
      port_hold <= hold_next || close_hold_next || event_hold || resend_left_next != 4'd0;
    end
  end

  assign busy = pending || slot.valid || owed != 6'd0;

endmodule
