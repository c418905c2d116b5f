// Checker first stage: everything that does not depend on the bindings.
// Each token becomes one operation for the second stage, or two when both of its regions
// end a value or close a tag. An operation carries one region's value end and tag close
// with the names as written, the as-written duplicate compare against the attribute
// buffer, the depth and stack addresses, the text taken, and on its last operation the
// token's remaining errors, window index and document byte count.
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
  output logic        op_c_underflow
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

  // operation split
  logic pre_work;
  logic post_work;
  logic split;
  logic first_part;
  logic use_pre;
  logic apply_lookup;
  logic lookup_first;
  logic final_op;
  logic count_window;
  region_t region;
  logic signed [6:0] text_before;
  logic signed [6:0] text_after;

  assign pre_work = head.pre.vend | (head.pre.close != CLOSE_NONE);
  assign post_work = head.post.vend | (head.post.close != CLOSE_NONE);
  assign split = pre_work & post_work;
  assign first_part = split & ~pre_done;
  assign use_pre = first_part | (~split & pre_work);
  assign lookup_first = ~use_pre;
  assign apply_lookup = head.lookup & ~first_part;
  assign final_op = ~first_part;
  assign count_window = head.window_first & ~pre_done;
  assign region = use_pre ? head.pre : head.post;
  assign text_before = (~split & ~pre_work) ? head.pre.text : 7'sd0;
  assign text_after = (~split & pre_work) ? head.post.text : 7'sd0;

  // lookup before or after the region
  names_t names_mid;
  names_t names_region;
  names_t names_out;
  logic   lookup_syntax;

  assign names_mid = (apply_lookup & lookup_first) ? take_lookup(names_q, head) : names_q;
  assign names_out = (apply_lookup & ~lookup_first) ? take_lookup(names_region, head) : names_region;
  assign lookup_syntax = apply_lookup & second_prefix(lookup_first ? names_q : names_region, head);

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

  assign attr = names_mid.attr;
  assign v_named = region.vend & attr.valid & attr.named;
  assign v_decl = attr.has_prefix ? (attr.prefix == XMLNS_ID) : (attr.local_id == XMLNS_ID);
  assign v_buffered = ~attr_count[4];
  assign v_key = attr.has_prefix ? attr.local_id : NO_ID;
  assign v_uri = (region.empty_value | ~names_mid.value) ? NO_ID : names_mid.value_id;
  assign v_r = ~v_decl & attr.has_prefix & (attr.prefix != NO_ID);
  assign depth_small = depth[31:8] == 24'd0;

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

  // tag close
  logic        c_start;
  logic        c_empty;
  logic        c_end;
  logic        c_ok;
  name_t       c_name;
  logic [4:0]  count_after_vend;
  logic [31:0] depth_minus_one;
  logic [31:0] depth_minus_three;
  logic        depth_zero;
  logic        depth_pop_range;
  logic [31:0] depth_after;
  logic signed [31:0] pending_at_close;
  logic signed [31:0] pending_after;
  logic        text_long;

  assign c_start = (region.close == CLOSE_START) | (region.close == CLOSE_EMPTY);
  assign c_empty = region.close == CLOSE_EMPTY;
  assign c_end = region.close == CLOSE_END;
  assign c_name = c_end ? names_mid.end_name : names_mid.elem;
  assign c_ok = (c_start | c_end) & c_name.valid & c_name.named;
  assign count_after_vend = (v_named & (attr_count != 5'd31)) ? attr_count + 5'd1 : attr_count;
  assign depth_minus_one = depth - 32'd1;
  assign depth_minus_three = depth - 32'd3;
  assign depth_zero = depth == 32'd0;
  assign depth_pop_range = ~depth_zero & (depth <= 32'd256);

  always_comb begin
    depth_after = depth;
    if (c_ok & c_start & ~c_empty) begin
      depth_after = depth + 32'd1;
    end
    if (c_ok & c_end & ~depth_zero) begin
      depth_after = depth_minus_one;
    end
  end

  // pending text plus a small step
  // The steps are under 10 bits, so we add them to the low 9 bits and take the upper bits
  // from the register, one more or one less, all three prepared from the register alone.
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

  assign text_rest = 9'(region.text) + 9'(text_after);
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

  assign pending_at_close = {high_close, low_close[8:0]};
  assign text_long = ~high_close[22] & (any_close | low_close[8]);
  assign pending_after = c_ok ? 32'(text_rest) : {high_after, low_after[8:0]};

  logic text_left;

  assign text_left = c_ok ? (~text_rest[8] & (text_rest != 9'sd0)) :
                     (~high_after[22] & (any_after | (low_after[8:0] != 9'd0)));

  always_comb begin
    names_region = names_mid;
    if (region.vend) begin
      names_region.attr.valid = 1'b0;
    end
    if (c_start) begin
      names_region.elem.valid = 1'b0;
      names_region.attr.valid = 1'b0;
    end
    if (c_end) begin
      names_region.end_name.valid = 1'b0;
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
      errors[ERR_SYNTAX] = errors[ERR_SYNTAX] | (v_decl & attr.has_prefix & region.empty_value);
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
      op_v_ok <= v_buffered & ~v_dup & ~(attr.has_prefix & region.empty_value) & depth_small;
      op_v_flags <= {~attr.has_prefix, region.empty_value,
                     attr.has_prefix & (attr.local_id == XML_ID),
                     attr.has_prefix & (attr.local_id == XMLNS_ID),
                     names_mid.value & names_mid.value_xml,
                     names_mid.value & names_mid.value_xmlns};
      op_v_edepth <= depth[7:0] + 8'd1;
      op_v_bdepth <= depth[7:0];
      op_v_r <= v_r;
      op_v_s <= v_s;
      op_v_pk <= v_pk;
      op_v_pk_any <= |v_pk;

      op_c <= c_start | c_end;
      op_c_kind <= region.close;
      op_c_ok <= c_ok;
      op_c_start <= c_ok & c_start;
      op_c_hp <= c_name.has_prefix;
      op_c_prefix <= c_name.prefix;
      op_c_local <= c_name.local_id;
      op_c_long <= text_long;
      op_c_text <= pending_at_close;
      op_c_count <= count_after_vend;
      op_c_edepth <= c_end ? depth[7:0] : depth[7:0] + 8'd1;
      op_c_push <= c_ok & c_start & ~c_empty & depth_small;
      op_c_pop <= c_ok & c_end & depth_pop_range;
      op_c_scope <= c_ok & ((c_end & depth_pop_range) | (c_empty & depth_small));
      op_c_scope_depth <= c_end ? depth_minus_one[7:0] : depth[7:0];
      op_c_addr <= c_end ? depth_minus_three[7:0] : depth[7:0];
      op_c_refill <= c_ok & c_end & depth_pop_range & (depth >= 32'd3);
      op_c_underflow <= depth_zero;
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
    end else if (take) begin
      pre_done <= first_part;
      names_q <= names_out;
      attr_count <= (c_start) ? 5'd0 : count_after_vend;
      pending <= pending_after;
      depth <= depth_after;
      windows <= windows_next;
      bytes <= bytes_next;
      if (doc_end) begin
        names_q.elem.valid <= 1'b0;
        names_q.attr.valid <= 1'b0;
        names_q.end_name.valid <= 1'b0;
        attr_count <= 5'd0;
        pending <= 32'd0;
        depth <= 32'd0;
        windows <= 32'd0;
        bytes <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take & v_named & v_buffered) begin
      buffer_hp[attr_count[3:0]] <= attr.has_prefix;
      buffer_prefix[attr_count[3:0]] <= attr.prefix;
      buffer_local[attr_count[3:0]] <= attr.local_id;
    end
  end

  always_ff @(posedge clk) begin
    if (take & v_named & v_buffered) begin
      buffer_r[attr_count[3:0]] <= v_r;
    end
  end

endmodule
