// Checker first stage: everything that does not depend on the bindings.
// Each token becomes one operation for the second stage. An operation carries a value end
// and a tag close with the names as written, the as-written duplicate compare against the
// attribute buffer, the depth and stack addresses, the text taken, and the token's
// remaining errors, window index and document byte count. When both regions of a token
// have work, the operation also carries the pre region's close as the leading close, or a
// second plain attribute, so the token still takes one cycle. A pair that needs more, such
// as a declaration, a scope to free under the leading close or more than four events
// besides its ERROR, is split in two.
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
  output logic [7:0]  op_l_scope_depth,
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
  output logic [31:0] op_l_text,
  output logic        op_l_long,
  output logic [4:0]  op_l_count,
  output logic        op_l_push,
  output logic [9:0]  op_l_key,
  output logic        op_l_end,
  output logic        op_l_declared,
  output logic        op_c_declared,
  output logic [7:0]  op_stack_addr,
  output logic [7:0]  op_third_addr,
  output logic        op_third_deep,
  output logic        op_two,

  output logic        op_y,
  output logic [9:0]  op_y_local,
  output logic [4:0]  op_y_index,
  output logic        op_four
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
  // A token whose two regions both have work is a pair. It is taken whole when it fuses,
  // else as a first part with the pre region alone. The close path is built twice, from the
  // pre region and from the post region after the lookup, and the pair decision only
  // selects between them at the registers.
  logic pre_work;
  logic post_work;
  logic pair;
  logic fuse;
  logic first_part;
  logic v_pre;
  logic c_pre;
  logic apply_lookup;
  logic final_op;
  logic count_window;
  logic v_vend;
  logic v_empty;

  assign pre_work = head.pre.vend | (head.pre.close != CLOSE_NONE);
  assign post_work = head.post.vend | (head.post.close != CLOSE_NONE);
  assign pair = pre_work & post_work & ~pre_done;
  assign first_part = pair & ~fuse;
  assign v_pre = pre_work & (~post_work | ~pre_done);
  assign c_pre = pre_work & (~post_work | first_part);
  assign apply_lookup = head.lookup & ~first_part;
  assign final_op = ~first_part;
  assign count_window = head.window_first & ~pre_done;
  assign v_vend = v_pre ? head.pre.vend : head.post.vend;
  assign v_empty = v_pre ? head.pre.empty_value : head.post.empty_value;

  // names after the pre region and after the lookup
  // The pre region's marks only clear valid bits, so applying them again after a first part
  // changes nothing.
  names_t names_early;
  names_t names_late;
  names_t names_out;
  names_t v_names;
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

  // second attribute of a pair
  // It is always unprefixed and no declaration, so it needs no resolution and no entry in
  // the resolved buffer, only the as-written compare.
  name_t      y_attr;
  logic       y_seen;
  logic       y_pair;
  logic       y_named;
  logic       y_inert;
  logic       y_buffered;
  logic       y_dup;
  logic [4:0] count_after_vend;
  logic [4:0] count_after_y;

  assign y_attr = names_late.attr;
  // A name with a prefix and no local part (b:) counts as seen. It is prefixed, so the token
  // is never fused and the value path reports the attribute in the second part.
  assign y_seen = head.post.vend & y_attr.valid;
  assign y_pair = pair & y_seen;
  assign y_named = fuse & y_seen;
  assign y_inert = ~y_attr.has_prefix & (y_attr.local_id != XMLNS_ID);
  assign count_after_vend = (v_named & (attr_count != 5'd31)) ? attr_count + 5'd1 : attr_count;
  assign count_after_y = (y_pair & (count_after_vend != 5'd31)) ? count_after_vend + 5'd1 : count_after_vend;
  assign y_buffered = v_named ? (attr_count < 5'd15) : ~attr_count[4];

  always_comb begin
    y_dup = v_named & v_buffered & ~attr.has_prefix & (attr.local_id == y_attr.local_id);
    for (int i = 0; i < 16; i++) begin
      y_dup = y_dup | (live[i] & ~buffer_hp[i] & (buffer_local[i] == y_attr.local_id));
    end
    y_dup = y_dup & (y_attr.local_id != NO_ID);
  end

  // leading close of a pair
  name_t      lead_name;
  logic       lead_close;
  logic       lead_end;
  logic       lead_ok;
  logic [9:0] lead_key;
  logic       lead_pair;
  logic       lead_opens;

  assign lead_end = head.pre.close == CLOSE_END;
  assign lead_name = lead_end ? names_q.end_name : names_q.elem;
  assign lead_close = head.pre.close != CLOSE_NONE;
  assign lead_ok = lead_name.valid & lead_name.named;
  assign lead_key = lead_name.has_prefix ? lead_name.prefix : NO_ID;
  assign lead_pair = pair & lead_close;
  assign lead_opens = pair & (head.pre.close == CLOSE_START);

  // pairing
  // A leading close must need no scope of its own. An opening one is popped or pushed under,
  // and an empty one may not have declared anything. A leading end tag pops the top, and the
  // stack keeps the third level for an end tag after it. When its element declared, the
  // second stage runs it alone first, and the element's restore holes pay for that cycle.
  // A leading close resolves on a port of its own. At most four events besides the ERROR,
  // which the second stage then owes to the next cycle. An operation that may owe its own
  // ERROR, or its DOC_END at a document's end, takes one of our lanes, so after one of those
  // we take at most three.
  name_t      late_name;
  logic       late_ok;
  logic       late_opens;
  logic       pending_long;
  logic       pending_near;
  logic       pair_room;
  logic [2:0] pair_events;
  logic       owe_ahead;

  assign late_name = (head.post.close == CLOSE_END) ? names_late.end_name : names_late.elem;
  assign late_ok = late_name.valid & late_name.named;
  assign late_opens = (head.post.close == CLOSE_START) | (head.post.close == CLOSE_EMPTY);
  assign pending_long = ~pending[31] & (|pending[30:8]);
  assign pending_near = ~pending[31] & ((|pending[30:8]) | (pending[7] & pending[6]));
  // Every level that a pair opens must fit in the stack's 256. Two opening closes need two
  // free levels, and a leading end tag frees one before the close after it.
  assign pair_room = (depth[31:8] == 24'd0) ? ~(lead_opens & late_opens & (depth[7:0] == 8'hFF)) :
                     (lead_end & (depth == 32'd256));
  assign pair_events = {2'd0, head.pre.vend & names_q.attr.valid & names_q.attr.named} + {2'd0, lead_close} +
                       {2'd0, lead_close & pending_long} +
                       {2'd0, y_seen} + {2'd0, head.post.close != CLOSE_NONE} +
                       {2'd0, ~lead_close & pending_near & (head.post.close != CLOSE_NONE)};
  assign owe_ahead = op_valid & (op_four | (op_v & op_v_r & op_v_buffered & (op_c_start | op_l)) | op_doc_end);

  always_comb begin
    name_t early_attr;
    early_attr = names_q.attr;
    fuse = pair & ~stale_possible & pair_room &
           ((pair_events <= 3'd3) | ((pair_events == 3'd4) & ~owe_ahead));
    if (head.pre.vend & early_attr.valid & early_attr.named &
        (early_attr.has_prefix ? (early_attr.prefix == XMLNS_ID) : (early_attr.local_id == XMLNS_ID))) begin
      fuse = 1'b0;
    end
    if (lead_close & (~lead_ok | ((head.pre.close == CLOSE_EMPTY) & tag_declared))) begin
      fuse = 1'b0;
    end
    if (head.post.vend & (lead_close | (y_seen & ~y_inert))) begin
      fuse = 1'b0;
    end
    if ((head.post.close != CLOSE_NONE) & ~late_ok) begin
      fuse = 1'b0;
    end
    if (lead_end & (head.pre.vend | (attr_count != 5'd0) | tag_declared | (depth == 32'd0) |
                    ((head.post.close == CLOSE_END) & (depth == 32'd1)))) begin
      fuse = 1'b0;
    end
  end

  // tag close
  typedef struct packed {
    logic               start;
    logic               empty;
    logic               end_tag;
    logic               ok;
    name_t              name;
    logic               fits;
    logic               zero;
    logic               pop_range;
    logic               deep;
    logic [31:0]        depth_after;
    logic [7:0]         edepth;
    logic [7:0]         scope_depth;
    logic [7:0]         addr;
    logic signed [31:0] at_close;
    logic               long_text;
    logic signed [31:0] after;
    logic               left;
  } close_t;

  // One close against a depth and the pending text. The text steps are under 10 bits, so we
  // add them to the low 9 bits and take the upper bits from the register, one more or one
  // less, all three prepared from the register alone.
  typedef struct packed {
    logic [31:0] level;
    logic [31:0] up;
    logic [31:0] down;
    logic        fits;
    logic        zero;
    logic        pop_range;
    logic        deep;
  } level_t;

  function automatic close_t close_path(input name_t elem, input name_t end_name, input logic [1:0] close,
                                        input level_t at, input logic [31:0] text,
                                        input logic signed [6:0] ahead, input logic signed [6:0] region,
                                        input logic signed [6:0] after_close);
    close_t result;
    logic signed [8:0]  rest;
    logic signed [8:0]  total;
    logic [22:0]        high;
    logic [22:0]        high_up;
    logic [22:0]        high_down;
    logic [2:0]         high_any;
    logic signed [10:0] low_close;
    logic signed [10:0] low_after;
    logic [22:0]        high_close;
    logic [22:0]        high_after;
    logic               any_close;
    logic               any_after;

    result.start = (close == CLOSE_START) | (close == CLOSE_EMPTY);
    result.empty = close == CLOSE_EMPTY;
    result.end_tag = close == CLOSE_END;
    result.name = result.end_tag ? end_name : elem;
    result.ok = (result.start | result.end_tag) & result.name.valid & result.name.named;
    result.fits = at.fits;
    result.zero = at.zero;
    result.pop_range = at.pop_range;
    result.deep = at.deep;
    result.depth_after = at.level;
    if (result.ok & result.start & ~result.empty) begin
      result.depth_after = at.up;
    end
    if (result.ok & result.end_tag & ~result.zero) begin
      result.depth_after = at.down;
    end
    result.edepth = result.end_tag ? at.level[7:0] : at.up[7:0];
    result.scope_depth = result.end_tag ? at.down[7:0] : at.level[7:0];
    result.addr = result.end_tag ? at.level[7:0] - 8'd3 : at.level[7:0];

    rest = 9'(region) + 9'(after_close);
    total = rest + 9'(ahead);
    high = text[31:9];
    high_up = high + 23'd1;
    high_down = high - 23'd1;
    high_any = {|high_down[21:0], |high_up[21:0], |high[21:0]};
    low_close = $signed({2'b00, text[8:0]}) + 11'(ahead);
    low_after = $signed({2'b00, text[8:0]}) + 11'(total);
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
    result.at_close = {high_close, low_close[8:0]};
    result.long_text = ~high_close[22] & (any_close | low_close[8]);
    result.after = result.ok ? 32'(rest) : {high_after, low_after[8:0]};
    result.left = result.ok ? (~rest[8] & (rest != 9'sd0)) :
                  (~high_after[22] & (any_after | (low_after[8:0] != 9'd0)));
    return result;
  endfunction

  // The pre-region path serves tokens with work in the pre region only and first parts. The
  // post-region path serves the rest, and behind a leading close it finds the pre region's
  // text, because the leading close took the pending text.
  // Behind an opening leading close the depth is one up and, because a pair needs room for
  // its closes, inside the stack. Behind a leading end tag it is one down and at least zero.
  // We prepare all three levels from the register alone.
  close_t      early_close;
  close_t      late_close;
  close_t      close_sel;
  level_t      here;
  level_t      above;
  level_t      below;
  logic        mismatch_lead;

  assign here = '{depth, depth + 32'd1, depth - 32'd1, depth[31:8] == 24'd0, depth == 32'd0,
                  (depth != 32'd0) & (depth <= 32'd256), depth >= 32'd3};
  assign above = '{depth + 32'd1, depth + 32'd2, depth, 1'b1, 1'b0, 1'b1, depth >= 32'd2};
  assign below = '{depth - 32'd1, depth, depth - 32'd2, 1'b1, depth == 32'd1, depth != 32'd1, depth >= 32'd4};
  assign early_close = close_path(names_q.elem, names_q.end_name, head.pre.close, here, pending, 7'sd0,
                                  head.pre.text, post_work ? 7'sd0 : head.post.text);

  always_comb begin
    late_close = close_path(names_late.elem, names_late.end_name, head.post.close,
                            lead_opens ? above : (pair & lead_end) ? below : here, pending,
                            (~pre_work | pair) ? head.pre.text : 7'sd0, head.post.text, 7'sd0);
    if (lead_pair) begin
      late_close.at_close = 32'(head.pre.text);
      late_close.long_text = 1'b0;
    end
  end

  assign close_sel = c_pre ? early_close : late_close;
  assign mismatch_lead = (lead_name.has_prefix != late_close.name.has_prefix) |
                         (lead_name.local_id != late_close.name.local_id) |
                         (late_close.name.has_prefix & (lead_name.prefix != late_close.name.prefix));

  // counts and flags after the token, from either path
  logic [4:0] early_count_next;
  logic [4:0] late_count_next;
  logic       early_stale;
  logic       late_stale;
  logic       early_declared;
  logic       late_declared;

  assign early_count_next = early_close.start ? 5'd0 : count_after_vend;
  assign late_count_next = (lead_pair | late_close.start) ? 5'd0 : count_after_y;
  assign early_stale = (early_close.ok & early_close.end_tag & (count_after_vend != 5'd0)) |
                       (~early_close.start & stale_possible);
  assign late_stale = (late_close.ok & late_close.end_tag & ~lead_pair & (count_after_y != 5'd0)) |
                      (~(lead_pair | late_close.start) & stale_possible);
  assign early_declared = ~early_close.start & (tag_declared | (v_named & v_decl));
  assign late_declared = ~(lead_pair | late_close.start) & (tag_declared | (v_named & v_decl));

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
  logic [31:0] windows_next;
  logic [31:0] bytes_next;
  logic [15:0] errors;

  assign doc_end = final_op & head.document_end;
  assign windows_next = count_window ? windows + 32'd1 : windows;
  assign bytes_next = count_window ? bytes + 32'(head.window_bytes) : bytes;

  function automatic logic [15:0] close_errors(input close_t c, input logic ending, input logic unclosed_state);
    logic [15:0] result;
    result = '0;
    result[ERR_SYNTAX] = (c.start | c.end_tag) & ~c.ok;
    result[ERR_DEPTH] = c.ok & c.start & ~c.fits;
    result[ERR_UNDERFLOW] = c.ok & c.end_tag & c.zero;
    result[ERR_UNCLOSED] = ending & ((c.depth_after != 32'd0) | unclosed_state);
    return result;
  endfunction

  always_comb begin
    errors = final_op ? head.errors : 16'd0;
    if (apply_lookup) begin
      errors[ERR_LONG_NAME] = errors[ERR_LONG_NAME] | head.long_name;
      errors[ERR_TABLE_FULL] = errors[ERR_TABLE_FULL] | head.full;
      errors[ERR_SYNTAX] = errors[ERR_SYNTAX] | lookup_syntax;
    end
    // prefix without a local part
    errors[ERR_SYNTAX] = errors[ERR_SYNTAX] | (v_vend & attr.valid & ~attr.named);
    if (v_named) begin
      errors[ERR_DUP_ATTR] = errors[ERR_DUP_ATTR] | v_dup;
      errors[ERR_ATTR_OVERFLOW] = errors[ERR_ATTR_OVERFLOW] | ~v_buffered;
      errors[ERR_SYNTAX] = errors[ERR_SYNTAX] | (v_decl & attr.has_prefix & v_empty);
    end
    if (y_named) begin
      errors[ERR_DUP_ATTR] = errors[ERR_DUP_ATTR] | y_dup;
      errors[ERR_ATTR_OVERFLOW] = errors[ERR_ATTR_OVERFLOW] | ~y_buffered;
    end
    errors = errors | (c_pre ? close_errors(early_close, doc_end, head.unclosed_state) :
                               close_errors(late_close, doc_end, head.unclosed_state));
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

  logic       lead_push;
  logic       lead_end_empty;
  logic       two_ends;
  logic       refill;
  logic [7:0] stack_addr;

  assign lead_push = lead_opens & late_close.start;
  // A leading end tag before an empty-element tag pops alone, so it reads the level below.
  assign lead_end_empty = lead_end & (head.post.close == CLOSE_EMPTY);
  assign two_ends = fuse & lead_end & (head.post.close == CLOSE_END);
  assign refill = (close_sel.ok & close_sel.end_tag & close_sel.pop_range & close_sel.deep & (c_pre | ~lead_opens)) |
                  (fuse & lead_end_empty & early_close.deep);
  assign stack_addr = (fuse & lead_push) ? depth[7:0] : (fuse & lead_end_empty) ? early_close.addr : close_sel.addr;

  always_ff @(posedge clk) begin
    if (take) begin
      op_final <= final_op;
      op_doc_end <= doc_end;
      op_errors <= errors;
      op_window <= windows_next - 32'd1;
      op_bytes <= bytes_next;
      op_dt <= doc_end & close_sel.left;
      op_dt_text <= close_sel.after;

      op_v <= v_named;
      op_v_decl <= v_decl;
      op_v_hp <= attr.has_prefix;
      op_v_prefix <= attr.prefix;
      op_v_local <= attr.local_id;
      op_v_index <= attr_count;
      op_v_buffered <= v_buffered;
      op_v_key <= v_decl ? v_key : attr.prefix;
      op_v_uri <= v_uri;
      // A prefix without an ID would bind under the default namespace's key.
      op_v_ok <= v_buffered & ~v_dup & ~(attr.has_prefix & (v_empty | (attr.local_id == NO_ID))) &
                 (depth[31:8] == 24'd0);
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

      op_c <= close_sel.start | close_sel.end_tag;
      op_c_kind <= c_pre ? head.pre.close : head.post.close;
      op_c_ok <= close_sel.ok;
      op_c_start <= close_sel.ok & close_sel.start;
      op_c_hp <= close_sel.name.has_prefix;
      op_c_prefix <= close_sel.name.prefix;
      op_c_local <= close_sel.name.local_id;
      op_c_long <= close_sel.long_text;
      op_c_text <= close_sel.at_close;
      op_c_count <= c_pre ? count_after_vend : lead_pair ? 5'd0 : count_after_y;
      op_c_edepth <= close_sel.edepth;
      op_c_push <= close_sel.ok & close_sel.start & ~close_sel.empty & close_sel.fits;
      op_c_pop <= close_sel.ok & close_sel.end_tag & close_sel.pop_range & (c_pre | ~lead_opens);
      op_c_scope <= close_sel.ok & ((close_sel.end_tag & close_sel.pop_range) |
                                    (close_sel.empty & close_sel.fits & (c_pre | ~lead_pair)));
      op_c_scope_depth <= close_sel.scope_depth;
      op_l_scope_depth <= early_close.scope_depth;
      op_c_addr <= close_sel.addr;
      op_c_refill <= refill;
      op_c_underflow <= close_sel.zero;
      op_c_key <= close_sel.name.has_prefix ? close_sel.name.prefix : NO_ID;
      op_c_mismatch <= ~c_pre & lead_opens & late_close.end_tag & mismatch_lead;

      op_l <= fuse & lead_close;
      op_l_empty <= head.pre.close == CLOSE_EMPTY;
      op_l_hp <= lead_name.has_prefix;
      op_l_prefix <= lead_name.prefix;
      op_l_local <= lead_name.local_id;
      op_l_text <= pending;
      op_l_long <= pending_long;
      op_l_count <= count_after_vend;
      op_l_push <= fuse & lead_push;
      op_l_key <= lead_key;
      op_l_end <= fuse & lead_end;
      op_l_declared <= tag_declared;
      op_c_declared <= (c_pre | ~lead_pair) & (tag_declared | (v_named & v_decl));
      op_stack_addr <= stack_addr;
      // A single pop reads the level below the third, anything else the third itself.
      op_third_addr <= depth[7:0] - 8'd3 - {7'd0, refill & ~two_ends};
      op_third_deep <= depth >= 32'd3;
      op_two <= two_ends;

      op_y <= y_named;
      op_y_local <= y_attr.local_id;
      op_y_index <= count_after_vend;
      op_four <= fuse & (pair_events == 3'd4);
    end
  end

  // state update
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
      attr_count <= c_pre ? early_count_next : late_count_next;
      pending <= close_sel.after;
      depth <= close_sel.depth_after;
      windows <= windows_next;
      bytes <= bytes_next;
      tag_declared <= c_pre ? early_declared : late_declared;
      stale_possible <= c_pre ? early_stale : late_stale;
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

  // The second attribute's slot is the one after the first's, decoded from the register.
  logic [3:0] y_slot;

  assign y_slot = v_named ? attr_count[3:0] + 4'd1 : attr_count[3:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (take & v_named & v_buffered & (attr_count[3:0] == 4'(i))) begin
        buffer_hp[i] <= attr.has_prefix;
        buffer_prefix[i] <= attr.prefix;
        buffer_local[i] <= attr.local_id;
        buffer_r[i] <= v_r;
      end else if (take & y_pair & y_buffered & (y_slot == 4'(i))) begin
        buffer_hp[i] <= 1'b0;
        buffer_prefix[i] <= y_attr.prefix;
        buffer_local[i] <= y_attr.local_id;
        buffer_r[i] <= 1'b0;
      end
    end
  end

endmodule
