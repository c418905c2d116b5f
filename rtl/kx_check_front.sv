// Checker first stage: everything that does not depend on the bindings.
// Each token becomes one operation for the second stage. An operation carries a value end
// and a tag close with the names as written, the as-written duplicate compare against the
// attribute buffer, the depth and stack addresses, the text taken, and the token's
// remaining errors, window index and document byte count. When both regions of a token
// have work, the operation also carries the pre region's close as the leading close, or a
// second plain attribute, so the token still takes one cycle. The pairs that need more than
// that (a pre-region end tag, a declaration, two resolvable attributes, two prefixes, a
// scope to free under the leading close, more than four events) are split in two.
module kx_check_front
  import kx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        head_valid,
  input  token_t      head,
  input  logic        ready,
  output logic        pop,

  output logic        op_valid,
  output logic        op_final,
  output logic        op_doc_end,
  output logic [15:0] op_errors,
  output logic [31:0] op_window,
  output logic [31:0] op_bytes,
  output logic        op_dt,
  output logic [31:0] op_dt_text,

  output logic        op_v,
  output logic        op_v_decl,
  output logic        op_v_hp,
  output logic [9:0]  op_v_prefix,
  output logic [9:0]  op_v_local,
  output logic [4:0]  op_v_index,
  output logic        op_v_buffered,
  output logic [9:0]  op_v_key,
  output logic [9:0]  op_v_uri,
  output logic        op_v_ok,
  output logic [5:0]  op_v_flags,
  output logic [7:0]  op_v_edepth,
  output logic [7:0]  op_v_bdepth,
  output logic        op_v_r,
  output logic [15:0] op_v_s,
  output logic [15:0] op_v_pk,
  output logic        op_v_pk_any,

  output logic        op_c,
  output logic [1:0]  op_c_kind,
  output logic        op_c_ok,
  output logic        op_c_start,
  output logic        op_c_hp,
  output logic [9:0]  op_c_prefix,
  output logic [9:0]  op_c_local,
  output logic        op_c_long,
  output logic [31:0] op_c_text,
  output logic [4:0]  op_c_count,
  output logic [7:0]  op_c_edepth,
  output logic        op_c_push,
  output logic        op_c_pop,
  output logic        op_c_scope,
  output logic [7:0]  op_c_scope_depth,
  output logic [7:0]  op_c_addr,
  output logic        op_c_refill,
  output logic        op_c_underflow,
  output logic [9:0]  op_c_key,
  output logic        op_c_mismatch,

  output logic        op_l,
  output logic        op_l_empty,
  output logic        op_l_hp,
  output logic [9:0]  op_l_prefix,
  output logic [9:0]  op_l_local,
  output logic [7:0]  op_l_text,
  output logic [4:0]  op_l_count,
  output logic        op_l_push,
  output logic [9:0]  op_l_key,
  output logic [7:0]  op_stack_addr,

  output logic        op_y,
  output logic [9:0]  op_y_local,
  output logic [4:0]  op_y_index
);

  typedef struct packed {
    logic       valid;
    logic       has_prefix;
    logic [9:0] prefix;
    logic       named;
    logic [9:0] local_id;
  } name_t;

  typedef struct packed {
    name_t      elem;
    name_t      attr;
    logic       value;
    logic [9:0] value_id;
    logic       value_xml;
    logic       value_xmlns;
    name_t      end_name;
  } names_t;

  // valid, no prefix, unnamed
  localparam name_t FRESH_NAME = {1'b1, 1'b0, NO_ID, 1'b0, 10'd0};

  function automatic name_t name_part(input name_t current, input token_t t);
    name_t result;
    result = (t.first | ~current.valid) ? FRESH_NAME : current;
    if (t.prefix) begin
      result.has_prefix = 1'b1;
      result.prefix = t.id;
    end else begin
      result.named = 1'b1;
      result.local_id = t.id;
    end
    return result;
  endfunction

  function automatic names_t take_lookup(input names_t s, input token_t t);
    names_t result;
    result = s;
    case (t.kind)
      KIND_ELEM: result.elem = name_part(s.elem, t);
      KIND_ATTR: begin
        result.attr = name_part(s.attr, t);
        if (t.first | ~s.attr.valid) begin
          result.value = 1'b0;
        end
      end
      KIND_END: result.end_name = name_part(s.end_name, t);
      default: begin
        if (s.attr.valid) begin
          result.value = 1'b1;
          result.value_id = t.id;
          result.value_xml = t.xml_uri;
          result.value_xmlns = t.xmlns_uri;
        end
      end
    endcase
    return result;
  endfunction

  function automatic logic second_prefix(input names_t s, input token_t t);
    name_t current;
    case (t.kind)
      KIND_ELEM: current = s.elem;
      KIND_ATTR: current = s.attr;
      default: current = s.end_name;
    endcase
    return t.prefix & (t.kind != KIND_VALUE) & ~t.first & current.valid & current.has_prefix;
  endfunction

  // state
  names_t       names_q;
  logic         buffer_hp [16];
  logic [9:0]   buffer_prefix [16];
  logic [9:0]   buffer_local [16];
  logic [15:0]  buffer_r;
  logic [4:0]   attr_count;
  logic [31:0]  pending;
  logic [31:0]  depth;
  logic [31:0]  windows;
  logic [31:0]  bytes;
  logic         pre_done;
  logic         tag_declared;
  logic         stale_possible;

  // operation split
  logic pre_work;
  logic post_work;
  logic fuse;
  logic split;
  logic first_part;
  logic v_pre;
  logic c_pre;
  logic apply_lookup;
  logic final_op;
  logic count_window;
  logic v_vend;
  logic v_empty;
  logic [1:0] c_close;
  logic signed [6:0] c_region_text;
  logic signed [6:0] text_before;
  logic signed [6:0] text_after;

  assign pre_work = head.pre.vend | (head.pre.close != CLOSE_NONE);
  assign post_work = head.post.vend | (head.post.close != CLOSE_NONE);
  assign split = pre_work & post_work & ~fuse;
  assign first_part = split & ~pre_done;
  assign v_pre = pre_work & (~post_work | fuse | first_part);
  assign c_pre = pre_work & (~post_work | first_part);
  assign apply_lookup = head.lookup & ~first_part;
  assign final_op = ~first_part;
  assign count_window = head.window_first & ~pre_done;
  assign v_vend = v_pre ? head.pre.vend : head.post.vend;
  assign v_empty = v_pre ? head.pre.empty_value : head.post.empty_value;
  assign c_close = c_pre ? head.pre.close : head.post.close;
  assign c_region_text = c_pre ? head.pre.text : head.post.text;
  assign text_before = (~pre_work | fuse) ? head.pre.text : 7'sd0;
  assign text_after = (c_pre & ~first_part) ? head.post.text : 7'sd0;

  // names after the pre region and after the lookup
  // The pre region's marks only clear valid bits, so applying them again after a first part
  // changes nothing.
  names_t names_early;
  names_t names_late;
  names_t names_out;
  names_t v_names;
  names_t c_names;
  logic   lookup_syntax;

  always_comb begin
    names_early = names_q;
    if (head.pre.vend) begin
      names_early.attr.valid = 1'b0;
    end
    if ((head.pre.close == CLOSE_START) | (head.pre.close == CLOSE_EMPTY)) begin
      names_early.elem.valid = 1'b0;
      names_early.attr.valid = 1'b0;
    end
    if (head.pre.close == CLOSE_END) begin
      names_early.end_name.valid = 1'b0;
    end
  end

  assign names_late = head.lookup ? take_lookup(names_early, head) : names_early;
  assign v_names = v_pre ? names_q : names_late;
  assign c_names = c_pre ? names_q : names_late;
  assign lookup_syntax = apply_lookup & second_prefix(names_early, head);

  // value end
  name_t      attr;
  logic       v_named;
  logic       v_decl;
  logic       v_buffered;
  logic [9:0] v_key;
  logic [9:0] v_uri;
  logic       v_r;
  logic       v_dup;
  logic       depth_small;
  logic [15:0] live;
  logic [15:0] same_written;
  logic [15:0] v_s;
  logic [15:0] v_pk;

  assign attr = v_names.attr;
  assign v_named = v_vend & attr.valid & attr.named;
  assign v_decl = attr.has_prefix ? (attr.prefix == XMLNS_ID) : (attr.local_id == XMLNS_ID);
  assign v_buffered = ~attr_count[4];
  assign v_key = attr.has_prefix ? attr.local_id : NO_ID;
  assign v_uri = (v_empty | ~v_names.value) ? NO_ID : v_names.value_id;
  assign v_r = ~v_decl & attr.has_prefix & (attr.prefix != NO_ID);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic prefix_equal;
      logic local_equal;
      logic cross_equal;
      live[i] = attr_count[4] | (5'(i) < attr_count);
      prefix_equal = buffer_prefix[i] == attr.prefix;
      local_equal = buffer_local[i] == attr.local_id;
      cross_equal = buffer_prefix[i] == attr.local_id;
      same_written[i] = live[i] & (buffer_hp[i] == attr.has_prefix) & (attr.local_id != NO_ID) & local_equal &
                        (~attr.has_prefix | ((attr.prefix != NO_ID) & prefix_equal));
      v_s[i] = v_r & live[i] & buffer_r[i] & local_equal & (attr.local_id != NO_ID) & ~prefix_equal;
      v_pk[i] = v_decl & attr.has_prefix & live[i] & buffer_r[i] & cross_equal;
    end
  end

  assign v_dup = |same_written;

  // second attribute of a paired token
  // It is always unprefixed and no declaration, so it needs no resolution and no entry in
  // the resolved buffer, only the as-written compare.
  name_t      y_attr;
  logic       y_seen;
  logic       y_named;
  logic       y_inert;
  logic       y_buffered;
  logic       y_dup;
  logic [4:0] count_after_vend;
  logic [4:0] count_after_y;

  assign y_attr = names_late.attr;
  assign y_seen = head.post.vend & y_attr.valid & y_attr.named;
  assign y_named = fuse & y_seen;
  assign y_inert = ~y_attr.has_prefix & (y_attr.local_id != XMLNS_ID);
  assign count_after_vend = (v_named & (attr_count != 5'd31)) ? attr_count + 5'd1 : attr_count;
  assign count_after_y = (y_named & (count_after_vend != 5'd31)) ? count_after_vend + 5'd1 : count_after_vend;
  assign y_buffered = ~count_after_vend[4];

  always_comb begin
    y_dup = v_named & v_buffered & ~attr.has_prefix & (attr.local_id == y_attr.local_id);
    for (int i = 0; i < 16; i++) begin
      y_dup = y_dup | (live[i] & ~buffer_hp[i] & (buffer_local[i] == y_attr.local_id));
    end
    y_dup = y_dup & (y_attr.local_id != NO_ID);
  end

  // leading close of a paired token
  name_t      lead_name;
  logic       lead_close;
  logic       lead_ok;
  logic [9:0] lead_key;
  logic       lead;
  logic       lead_opens;

  assign lead_name = names_q.elem;
  assign lead_close = (head.pre.close == CLOSE_START) | (head.pre.close == CLOSE_EMPTY);
  assign lead_ok = lead_name.valid & lead_name.named;
  assign lead_key = lead_name.has_prefix ? lead_name.prefix : NO_ID;
  assign lead = fuse & lead_close;
  assign lead_opens = lead & (head.pre.close == CLOSE_START);

  // pairing
  // A leading close must need no scope of its own: an opening one is popped or pushed under,
  // and an empty one may not have declared anything. At most four events, the ERROR counted.
  name_t      late_name;
  logic       late_ok;
  logic       pending_long;
  logic       pending_near;
  logic       depth_low;
  logic [2:0] pair_events;

  assign late_name = (head.post.close == CLOSE_END) ? names_late.end_name : names_late.elem;
  assign late_ok = late_name.valid & late_name.named;
  assign pending_long = ~pending[31] & (|pending[30:8]);
  assign pending_near = ~pending[31] & ((|pending[30:8]) | (pending[7] & pending[6]));
  assign depth_low = (depth[31:8] == 24'd0) & (depth[7:1] != 7'h7F);
  assign pair_events = {2'd0, head.pre.vend & names_q.attr.valid & names_q.attr.named} + {2'd0, lead_close} +
                       {2'd0, y_seen} + {2'd0, head.post.close != CLOSE_NONE} +
                       {2'd0, ~lead_close & pending_near & (head.post.close != CLOSE_NONE)} + 3'd1;

  always_comb begin
    name_t early_attr;
    early_attr = names_q.attr;
    fuse = pre_work & post_work & ~pre_done & ~stale_possible & ~head.document_end & depth_low &
           (head.pre.close != CLOSE_END) & (pair_events <= 3'd4);
    if (head.pre.vend & early_attr.valid & early_attr.named &
        (early_attr.has_prefix ? (early_attr.prefix == XMLNS_ID) : (early_attr.local_id == XMLNS_ID))) begin
      fuse = 1'b0;
    end
    if (lead_close & (~lead_ok | pending_long | ((head.pre.close == CLOSE_EMPTY) & tag_declared))) begin
      fuse = 1'b0;
    end
    if (head.post.vend & (lead_close | (y_seen & ~y_inert))) begin
      fuse = 1'b0;
    end
    if ((head.post.close != CLOSE_NONE) & ~late_ok) begin
      fuse = 1'b0;
    end
  end

  // tag close
  logic        c_start;
  logic        c_empty;
  logic        c_end;
  logic        c_ok;
  name_t       c_name;
  logic [31:0] depth_c;
  logic [31:0] depth_minus_one;
  logic [31:0] depth_minus_three;
  logic        depth_zero;
  logic        depth_pop_range;
  logic [31:0] depth_after;

  assign c_start = (c_close == CLOSE_START) | (c_close == CLOSE_EMPTY);
  assign c_empty = c_close == CLOSE_EMPTY;
  assign c_end = c_close == CLOSE_END;
  assign c_name = c_end ? c_names.end_name : c_names.elem;
  assign c_ok = (c_start | c_end) & c_name.valid & c_name.named;
  assign depth_c = lead_opens ? depth + 32'd1 : depth;
  assign depth_minus_one = depth_c - 32'd1;
  assign depth_minus_three = depth_c - 32'd3;
  assign depth_zero = depth_c == 32'd0;
  assign depth_pop_range = ~depth_zero & (depth_c <= 32'd256);
  assign depth_small = depth_c[31:8] == 24'd0;

  always_comb begin
    depth_after = depth_c;
    if (c_ok & c_start & ~c_empty) begin
      depth_after = depth_c + 32'd1;
    end
    if (c_ok & c_end & ~depth_zero) begin
      depth_after = depth_minus_one;
    end
  end

  // pending text plus a small step
  // The steps are under 10 bits, so we add them to the low 9 bits and take the upper bits
  // from the register, one more or one less, all three prepared from the register alone.
  // A leading close takes the pending text, so the close after it finds the pre region's.
  logic signed [8:0]  text_rest;
  logic signed [8:0]  text_all;
  logic [22:0]        high;
  logic [22:0]        high_up;
  logic [22:0]        high_down;
  logic signed [10:0] low_close;
  logic signed [10:0] low_after;
  logic [22:0]        high_close;
  logic [22:0]        high_after;
  logic               any_close;
  logic               any_after;
  logic [2:0]         high_any;

  assign text_rest = 9'(c_region_text) + 9'(text_after);
  assign text_all = text_rest + 9'(text_before);
  assign high = pending[31:9];
  assign high_up = high + 23'd1;
  assign high_down = high - 23'd1;
  assign high_any = {|high_down[21:0], |high_up[21:0], |high[21:0]};
  assign low_close = $signed({2'b00, pending[8:0]}) + 11'(text_before);
  assign low_after = $signed({2'b00, pending[8:0]}) + 11'(text_all);

  always_comb begin
    high_close = high;
    any_close = high_any[0];
    if (low_close[10]) begin
      high_close = high_down;
      any_close = high_any[2];
    end else if (low_close[9]) begin
      high_close = high_up;
      any_close = high_any[1];
    end
    high_after = high;
    any_after = high_any[0];
    if (low_after[10]) begin
      high_after = high_down;
      any_after = high_any[2];
    end else if (low_after[9]) begin
      high_after = high_up;
      any_after = high_any[1];
    end
  end

  logic signed [31:0] pending_at_close;
  logic signed [31:0] pending_after;
  logic               text_long;
  logic               text_left;

  assign pending_at_close = lead ? 32'(head.pre.text) : {high_close, low_close[8:0]};
  assign text_long = ~lead & ~high_close[22] & (any_close | low_close[8]);
  assign pending_after = c_ok ? 32'(text_rest) : {high_after, low_after[8:0]};
  assign text_left = c_ok ? (~text_rest[8] & (text_rest != 9'sd0)) :
                     (~high_after[22] & (any_after | (low_after[8:0] != 9'd0)));

  always_comb begin
    names_out = names_late;
    if (head.post.vend) begin
      names_out.attr.valid = 1'b0;
    end
    if ((head.post.close == CLOSE_START) | (head.post.close == CLOSE_EMPTY)) begin
      names_out.elem.valid = 1'b0;
      names_out.attr.valid = 1'b0;
    end
    if (head.post.close == CLOSE_END) begin
      names_out.end_name.valid = 1'b0;
    end
    if (first_part) begin
      names_out = names_early;
    end
  end

  // document end
  logic doc_end;
  logic unclosed;
  logic [31:0] windows_next;
  logic [31:0] bytes_next;
  logic [15:0] errors;

  assign doc_end = final_op & head.document_end;
  assign unclosed = (depth_after != 32'd0) | head.unclosed_state;
  assign windows_next = count_window ? windows + 32'd1 : windows;
  assign bytes_next = count_window ? bytes + 32'(head.window_bytes) : bytes;

  always_comb begin
    errors = final_op ? head.errors : 16'd0;
    if (apply_lookup) begin
      errors[ERR_LONG_NAME] = errors[ERR_LONG_NAME] | head.long_name;
      errors[ERR_TABLE_FULL] = errors[ERR_TABLE_FULL] | head.full;
      errors[ERR_SYNTAX] = errors[ERR_SYNTAX] | lookup_syntax;
    end
    if (v_named) begin
      errors[ERR_DUP_ATTR] = errors[ERR_DUP_ATTR] | v_dup;
      errors[ERR_ATTR_OVERFLOW] = errors[ERR_ATTR_OVERFLOW] | ~v_buffered;
      errors[ERR_SYNTAX] = errors[ERR_SYNTAX] | (v_decl & attr.has_prefix & v_empty);
    end
    if (y_named) begin
      errors[ERR_DUP_ATTR] = errors[ERR_DUP_ATTR] | y_dup;
      errors[ERR_ATTR_OVERFLOW] = errors[ERR_ATTR_OVERFLOW] | ~y_buffered;
    end
    if ((c_start | c_end) & ~c_ok) begin
      errors[ERR_SYNTAX] = 1'b1;
    end
    if (c_ok & c_start & ~depth_small) begin
      errors[ERR_DEPTH] = 1'b1;
    end
    if (c_ok & c_end & depth_zero) begin
      errors[ERR_UNDERFLOW] = 1'b1;
    end
    if (doc_end & unclosed) begin
      errors[ERR_UNCLOSED] = 1'b1;
    end
  end

  // handshake
  logic take;

  assign take = ready & head_valid;
  assign pop = take & final_op;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      op_valid <= 1'b0;
    end else if (ready) begin
      op_valid <= head_valid;
    end
  end

  logic [7:0] c_addr;

  assign c_addr = c_end ? depth_minus_three[7:0] : depth_c[7:0];

  always_ff @(posedge clk) begin
    if (take) begin
      op_final <= final_op;
      op_doc_end <= doc_end;
      op_errors <= errors;
      op_window <= windows_next - 32'd1;
      op_bytes <= bytes_next;
      op_dt <= doc_end & text_left;
      op_dt_text <= pending_after;

      op_v <= v_named;
      op_v_decl <= v_decl;
      op_v_hp <= attr.has_prefix;
      op_v_prefix <= attr.prefix;
      op_v_local <= attr.local_id;
      op_v_index <= attr_count;
      op_v_buffered <= v_buffered;
      op_v_key <= v_decl ? v_key : attr.prefix;
      op_v_uri <= v_uri;
      op_v_ok <= v_buffered & ~v_dup & ~(attr.has_prefix & v_empty) & (depth[31:8] == 24'd0);
      op_v_flags <= {~attr.has_prefix, v_empty,
                     attr.has_prefix & (attr.local_id == XML_ID),
                     attr.has_prefix & (attr.local_id == XMLNS_ID),
                     v_names.value & v_names.value_xml,
                     v_names.value & v_names.value_xmlns};
      op_v_edepth <= depth[7:0] + 8'd1;
      op_v_bdepth <= depth[7:0];
      op_v_r <= v_r;
      op_v_s <= v_s;
      op_v_pk <= v_pk;
      op_v_pk_any <= |v_pk;

      op_c <= c_start | c_end;
      op_c_kind <= c_close;
      op_c_ok <= c_ok;
      op_c_start <= c_ok & c_start;
      op_c_hp <= c_name.has_prefix;
      op_c_prefix <= c_name.prefix;
      op_c_local <= c_name.local_id;
      op_c_long <= text_long;
      op_c_text <= pending_at_close;
      op_c_count <= lead ? 5'd0 : count_after_y;
      op_c_edepth <= c_end ? depth_c[7:0] : depth_c[7:0] + 8'd1;
      op_c_push <= c_ok & c_start & ~c_empty & depth_small;
      op_c_pop <= c_ok & c_end & depth_pop_range & ~lead_opens;
      op_c_scope <= c_ok & ((c_end & depth_pop_range) | (c_empty & depth_small & ~lead));
      op_c_scope_depth <= c_end ? depth_minus_one[7:0] : depth_c[7:0];
      op_c_addr <= c_addr;
      op_c_refill <= c_ok & c_end & depth_pop_range & (depth_c >= 32'd3) & ~lead_opens;
      op_c_underflow <= depth_zero;
      op_c_key <= c_name.has_prefix ? c_name.prefix : NO_ID;
      op_c_mismatch <= lead_opens & c_end & ((lead_name.has_prefix != c_name.has_prefix) |
                                             (lead_name.local_id != c_name.local_id) |
                                             (c_name.has_prefix & (lead_name.prefix != c_name.prefix)));

      op_l <= lead;
      op_l_empty <= head.pre.close == CLOSE_EMPTY;
      op_l_hp <= lead_name.has_prefix;
      op_l_prefix <= lead_name.prefix;
      op_l_local <= lead_name.local_id;
      op_l_text <= pending[7:0];
      op_l_count <= count_after_vend;
      op_l_push <= lead_opens & c_start;
      op_l_key <= lead_key;
      op_stack_addr <= (lead_opens & c_start) ? depth[7:0] : c_addr;

      op_y <= y_named;
      op_y_local <= y_attr.local_id;
      op_y_index <= count_after_vend;
    end
  end

  // state update
  logic any_start;

  assign any_start = lead | c_start;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pre_done <= 1'b0;
      names_q.elem.valid <= 1'b0;
      names_q.attr.valid <= 1'b0;
      names_q.end_name.valid <= 1'b0;
      attr_count <= 5'd0;
      pending <= 32'd0;
      depth <= 32'd0;
      windows <= 32'd0;
      bytes <= 32'd0;
      tag_declared <= 1'b0;
      stale_possible <= 1'b0;
    end else if (take) begin
      pre_done <= first_part;
      names_q <= names_out;
      attr_count <= any_start ? 5'd0 : count_after_y;
      pending <= pending_after;
      depth <= depth_after;
      windows <= windows_next;
      bytes <= bytes_next;
      tag_declared <= ~any_start & (tag_declared | (v_named & v_decl));
      stale_possible <= (c_ok & c_end & ~lead & (count_after_y != 5'd0)) | (~any_start & stale_possible);
      if (doc_end) begin
        names_q.elem.valid <= 1'b0;
        names_q.attr.valid <= 1'b0;
        names_q.end_name.valid <= 1'b0;
        attr_count <= 5'd0;
        pending <= 32'd0;
        depth <= 32'd0;
        windows <= 32'd0;
        bytes <= 32'd0;
        tag_declared <= 1'b0;
        stale_possible <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take & v_named & v_buffered) begin
      buffer_hp[attr_count[3:0]] <= attr.has_prefix;
      buffer_prefix[attr_count[3:0]] <= attr.prefix;
      buffer_local[attr_count[3:0]] <= attr.local_id;
    end
    if (take & y_named & y_buffered) begin
      buffer_hp[count_after_vend[3:0]] <= 1'b0;
      buffer_prefix[count_after_vend[3:0]] <= y_attr.prefix;
      buffer_local[count_after_vend[3:0]] <= y_attr.local_id;
    end
  end

  always_ff @(posedge clk) begin
    if (take & v_named & v_buffered) begin
      buffer_r[attr_count[3:0]] <= v_r;
    end
    if (take & y_named & y_buffered) begin
      buffer_r[count_after_vend[3:0]] <= 1'b0;
    end
  end

endmodule
