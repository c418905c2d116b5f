// Byte classifier: the tokenizer's per-byte state machine, 32 bytes a cycle.
// We factor the 16 states into a mode (XL for TEXT, LT and ETAG, A for the four start
// tag states, the quote, bang, comment, CDATA and PI states as they are), a start tag
// substate and an end tag bit; the two small parts run on the bytes alone. Stage 1
// builds each 8-byte group's maps backwards from its last byte, stage 2 runs the state
// carried from the previous window through the four maps to get each group's start,
// and stage 3 reruns each group from its start.
module kx_classify
  import kx_pkg::*;
(
  input  logic         front_clk,
  input  logic         rst_n_sync,

  input  logic         window_valid,
  input  logic [255:0] window_data,
  input  logic [5:0]   window_bytes,
  input  logic         window_last,
  input  logic         window_legal,

  output logic         class_valid,
  output logic [255:0] class_data,
  output logic [5:0]   class_bytes,
  output logic         class_last,
  output logic         class_legal,
  output logic [3:0]   class_prev_state,
  output logic [127:0] class_states,
  output logic [31:0]  class_errors,
  output logic         busy
);

  localparam int GROUPS = 4;
  localparam int GROUP_BYTES = WINDOW_BYTES / GROUPS;
  localparam int BACK_BYTES = 8;
  localparam int MODES = 11;

  // modes
  localparam int M_XL    = 0;
  localparam int M_A     = 1;
  localparam int M_DQ    = 2;
  localparam int M_SQ    = 3;
  localparam int M_BANG  = 4;
  localparam int M_CMT0  = 5;
  localparam int M_CMT1  = 6;
  localparam int M_CMT   = 7;
  localparam int M_CDATA = 8;
  localparam int M_PI0   = 9;
  localparam int M_PI    = 10;

  // start tag substates, in package order from ST_SELEM
  localparam logic [1:0] A_SELEM  = 2'd0;
  localparam logic [1:0] A_SATTRS = 2'd1;
  localparam logic [1:0] A_ANAME  = 2'd2;
  localparam logic [1:0] A_AEQ    = 2'd3;

  // stored byte categories
  localparam logic [3:0] CAT_NAME       = 4'd0;
  localparam logic [3:0] CAT_BANG       = 4'd1;
  localparam logic [3:0] CAT_QUESTION   = 4'd2;
  localparam logic [3:0] CAT_CMT_OPEN   = 4'd3;
  localparam logic [3:0] CAT_GT         = 4'd4;
  localparam logic [3:0] CAT_GT_CMT     = 4'd5;
  localparam logic [3:0] CAT_GT_CDATA   = 4'd6;
  localparam logic [3:0] CAT_GT_PI      = 4'd7;
  localparam logic [3:0] CAT_CDATA_OPEN = 4'd8;
  localparam logic [3:0] CAT_COLON      = 4'd9;
  localparam logic [3:0] CAT_SPACE      = 4'd10;
  localparam logic [3:0] CAT_SLASH      = 4'd11;
  localparam logic [3:0] CAT_EQUALS     = 4'd12;
  localparam logic [3:0] CAT_DQUOTE     = 4'd13;
  localparam logic [3:0] CAT_SQUOTE     = 4'd14;
  localparam logic [3:0] CAT_LT         = 4'd15;

  typedef logic [MODES-1:0][3:0] mode_map_t;
  typedef logic [3:0][1:0] tag_map_t;
  typedef logic [1:0] end_map_t;

  typedef struct packed {
    logic lt;
    logic gt;
    logic bang;
    logic question;
    logic slash;
    logic equals;
    logic dquote;
    logic squote;
    logic space;
    logic colon;
    logic dash;
    logic lbracket;
    logic rbracket;
    logic upper_c;
    logic upper_d;
    logic upper_a;
    logic upper_t;
    logic name;
  } chars_t;

  // A byte in its context. gt covers the three closing forms too, and name covers
  // every name byte, a colon after a name byte included.
  typedef struct packed {
    logic lt;
    logic gt;
    logic gt_cmt;
    logic gt_cdata;
    logic gt_pi;
    logic dquote;
    logic squote;
    logic equals;
    logic slash;
    logic space;
    logic colon_bad;
    logic name;
    logic bang;
    logic question;
    logic cmt_open;
    logic cdata_open;
    logic after_lt;
    logic after_slash;
    logic after_space;
    logic after_open;
  } flags_t;

  // After a slash the mark tells a '<' before it, otherwise a space.
  typedef struct packed {
    logic       after_lt;
    logic       after_slash;
    logic       after_mark;
    logic [3:0] category;
  } code_t;

  function automatic chars_t decode_chars(input logic [7:0] b);
    chars_t c;
    c.lt       = b == 8'h3C;
    c.gt       = b == 8'h3E;
    c.bang     = b == 8'h21;
    c.question = b == 8'h3F;
    c.slash    = b == 8'h2F;
    c.equals   = b == 8'h3D;
    c.dquote   = b == 8'h22;
    c.squote   = b == 8'h27;
    c.space    = b == 8'h20 || b == 8'h09 || b == 8'h0A || b == 8'h0D;
    c.colon    = b == 8'h3A;
    c.dash     = b == 8'h2D;
    c.lbracket = b == 8'h5B;
    c.rbracket = b == 8'h5D;
    c.upper_c  = b == 8'h43;
    c.upper_d  = b == 8'h44;
    c.upper_a  = b == 8'h41;
    c.upper_t  = b == 8'h54;
    c.name     = !(c.lt || c.gt || c.slash || c.equals || c.dquote || c.squote || c.space || c.colon);
    return c;
  endfunction

  // The byte classes are exclusive, so the category is the OR of their masked codes.
  function automatic code_t encode(input flags_t f);
    code_t code;
    code.category = ({4{f.bang}} & CAT_BANG) |
                    ({4{f.question}} & CAT_QUESTION) |
                    ({4{f.cmt_open}} & CAT_CMT_OPEN) |
                    ({4{f.gt}} & CAT_GT) |
                    ({4{f.gt_cmt}} & CAT_GT_CMT) |
                    ({4{f.gt_cdata}} & CAT_GT_CDATA) |
                    ({4{f.gt_pi}} & CAT_GT_PI) |
                    ({4{f.cdata_open}} & CAT_CDATA_OPEN) |
                    ({4{f.colon_bad}} & CAT_COLON) |
                    ({4{f.space}} & CAT_SPACE) |
                    ({4{f.slash}} & CAT_SLASH) |
                    ({4{f.equals}} & CAT_EQUALS) |
                    ({4{f.dquote}} & CAT_DQUOTE) |
                    ({4{f.squote}} & CAT_SQUOTE) |
                    ({4{f.lt}} & CAT_LT);
    code.after_lt = f.after_lt;
    code.after_slash = f.after_slash;
    code.after_mark = f.after_slash ? f.after_open : f.after_space;
    return code;
  endfunction

  // The four '>' categories share their top bits, and so do four of the name bytes.
  function automatic flags_t decode(input code_t code);
    flags_t f;
    f.lt = code.category == CAT_LT;
    f.gt = code.category[3:2] == CAT_GT[3:2];
    f.gt_cmt = code.category == CAT_GT_CMT;
    f.gt_cdata = code.category == CAT_GT_CDATA;
    f.gt_pi = code.category == CAT_GT_PI;
    f.dquote = code.category == CAT_DQUOTE;
    f.squote = code.category == CAT_SQUOTE;
    f.equals = code.category == CAT_EQUALS;
    f.slash = code.category == CAT_SLASH;
    f.space = code.category == CAT_SPACE;
    f.colon_bad = code.category == CAT_COLON;
    f.bang = code.category == CAT_BANG;
    f.question = code.category == CAT_QUESTION;
    f.cmt_open = code.category == CAT_CMT_OPEN;
    f.cdata_open = code.category == CAT_CDATA_OPEN;
    f.name = code.category[3:2] == CAT_NAME[3:2] || f.cdata_open;
    f.after_lt = code.after_lt;
    f.after_slash = code.after_slash;
    f.after_space = !code.after_slash && code.after_mark;
    f.after_open = code.after_slash && code.after_mark;
    return f;
  endfunction

  // mode map through one more byte at the front: out[m] = map[next mode of m]
  function automatic mode_map_t mode_back(input mode_map_t map, input flags_t f);
    mode_map_t out;
    logic      enter_bang;
    logic      enter_pi;
    logic      enter_tag;
    logic      stay_xl;
    logic      leave_tag;
    logic      stay_tag;
    logic      stay_bang;
    enter_bang = f.after_lt && f.bang;
    enter_pi = f.after_lt && f.question;
    enter_tag = f.after_lt && f.name && !f.bang && !f.question;
    stay_xl = !(f.after_lt && f.name);
    leave_tag = f.gt || f.lt;
    stay_tag = !(f.gt || f.lt || f.dquote || f.squote);
    stay_bang = !(f.cmt_open || f.cdata_open || f.gt);
    out[M_XL] = ({4{enter_bang}} & map[M_BANG]) | ({4{enter_pi}} & map[M_PI0]) |
                ({4{enter_tag}} & map[M_A]) | ({4{stay_xl}} & map[M_XL]);
    out[M_A] = ({4{leave_tag}} & map[M_XL]) | ({4{f.dquote}} & map[M_DQ]) |
               ({4{f.squote}} & map[M_SQ]) | ({4{stay_tag}} & map[M_A]);
    out[M_DQ] = f.dquote ? map[M_A] : map[M_DQ];
    out[M_SQ] = f.squote ? map[M_A] : map[M_SQ];
    out[M_BANG] = ({4{f.cmt_open}} & map[M_CMT0]) | ({4{f.cdata_open}} & map[M_CDATA]) |
                  ({4{f.gt}} & map[M_XL]) | ({4{stay_bang}} & map[M_BANG]);
    out[M_CMT0] = map[M_CMT1];
    out[M_CMT1] = map[M_CMT];
    out[M_CMT] = f.gt_cmt ? map[M_XL] : map[M_CMT];
    out[M_CDATA] = f.gt_cdata ? map[M_XL] : map[M_CDATA];
    out[M_PI0] = map[M_PI];
    out[M_PI] = f.gt_pi ? map[M_XL] : map[M_PI];
    return out;
  endfunction

  // one byte forward, modes one-hot
  function automatic logic [MODES-1:0] mode_step(input logic [MODES-1:0] m, input flags_t f);
    logic [MODES-1:0] n;
    n[M_XL] = (m[M_XL] && !(f.after_lt && f.name)) || (m[M_A] && (f.gt || f.lt)) ||
              (m[M_BANG] && f.gt) || (m[M_CMT] && f.gt_cmt) || (m[M_CDATA] && f.gt_cdata) ||
              (m[M_PI] && f.gt_pi);
    n[M_A] = (m[M_XL] && f.after_lt && f.name && !f.bang && !f.question) ||
             (m[M_A] && !(f.gt || f.lt || f.dquote || f.squote)) ||
             (m[M_DQ] && f.dquote) || (m[M_SQ] && f.squote);
    n[M_DQ] = (m[M_A] && f.dquote) || (m[M_DQ] && !f.dquote);
    n[M_SQ] = (m[M_A] && f.squote) || (m[M_SQ] && !f.squote);
    n[M_BANG] = (m[M_XL] && f.after_lt && f.bang) ||
                (m[M_BANG] && !(f.cmt_open || f.cdata_open || f.gt));
    n[M_CMT0] = m[M_BANG] && f.cmt_open;
    n[M_CMT1] = m[M_CMT0];
    n[M_CMT] = m[M_CMT1] || (m[M_CMT] && !f.gt_cmt);
    n[M_CDATA] = (m[M_BANG] && f.cdata_open) || (m[M_CDATA] && !f.gt_cdata);
    n[M_PI0] = m[M_XL] && f.after_lt && f.question;
    n[M_PI] = m[M_PI0] || (m[M_PI] && !f.gt_pi);
    return n;
  endfunction

  // The substate only matters inside a start tag, which is always entered through a
  // reset (a name byte after '<') or a closing quote, so it may run on every byte.
  // Forward it runs one-hot.
  function automatic logic [3:0] tag_step(input logic [3:0] t, input flags_t f);
    logic [3:0] n;
    logic       reset;
    logic       to_sattrs;
    reset = f.after_lt && f.name;
    to_sattrs = f.dquote || f.squote || f.slash;
    n[A_SELEM] = reset || (t[A_SELEM] && (f.name || f.colon_bad));
    n[A_SATTRS] = !reset && (to_sattrs || (t[A_SELEM] && !(f.name || f.colon_bad)) ||
                             (t[A_SATTRS] && !f.name) || (t[A_AEQ] && !f.space));
    n[A_ANAME] = !reset && ((t[A_SATTRS] && f.name) || (t[A_ANAME] && !(to_sattrs || f.equals)));
    n[A_AEQ] = (t[A_ANAME] && f.equals) || (t[A_AEQ] && f.space);
    return n;
  endfunction

  // tag_step seen from its result: out[a] = map[next substate of a]
  function automatic tag_map_t tag_back(input tag_map_t map, input flags_t f);
    tag_map_t out;
    logic     reset;
    logic     to_sattrs;
    reset = f.after_lt && f.name;
    to_sattrs = f.dquote || f.squote || f.slash;
    out[A_SELEM] = (f.name || f.colon_bad) ? map[A_SELEM] : map[A_SATTRS];
    out[A_SATTRS] = ({2{reset}} & map[A_SELEM]) | ({2{f.name && !reset}} & map[A_ANAME]) |
                    ({2{!f.name}} & map[A_SATTRS]);
    out[A_ANAME] = ({2{reset}} & map[A_SELEM]) | ({2{to_sattrs}} & map[A_SATTRS]) |
                   ({2{f.equals}} & map[A_AEQ]) |
                   ({2{!(reset || to_sattrs || f.equals)}} & map[A_ANAME]);
    out[A_AEQ] = ({2{reset}} & map[A_SELEM]) | ({2{f.space}} & map[A_AEQ]) |
                 ({2{!(reset || f.space)}} & map[A_SATTRS]);
    return out;
  endfunction

  // The end tag bit is set by "</" and cleared by any other byte after '<' or by '>';
  // it tells ETAG from TEXT while the mode is XL.
  function automatic logic end_step(input logic x, input flags_t f);
    return (f.after_lt || f.gt) ? f.after_lt && f.slash : x;
  endfunction

  // one-hot mode or substate after a map
  function automatic logic [MODES-1:0] follow(input mode_map_t map, input logic [MODES-1:0] mode);
    logic [3:0]       state;
    logic [MODES-1:0] next;
    state = '0;
    for (int m = 0; m < MODES; m++) begin
      state = state | ({4{mode[m]}} & map[m]);
    end
    for (int m = 0; m < MODES; m++) begin
      next[m] = state == 4'(m);
    end
    return next;
  endfunction

  function automatic logic [3:0] tag_follow(input tag_map_t map, input logic [3:0] t);
    logic [1:0] a;
    a = '0;
    for (int i = 0; i < 4; i++) begin
      a = a | ({2{t[i]}} & map[i]);
    end
    return 4'(1) << a;
  endfunction

  // package state after a byte; lt is that byte
  function automatic logic [3:0] full_state(input logic [MODES-1:0] m, input logic [3:0] t,
                                            input logic x, input logic lt);
    logic [3:0] state;
    state = ({4{m[M_XL] && lt}} & ST_LT) |
            ({4{m[M_XL] && !lt && x}} & ST_ETAG) |
            ({4{m[M_A] && t[A_SELEM]}} & ST_SELEM) |
            ({4{m[M_A] && t[A_SATTRS]}} & ST_SATTRS) |
            ({4{m[M_A] && t[A_ANAME]}} & ST_ANAME) |
            ({4{m[M_A] && t[A_AEQ]}} & ST_AEQ) |
            ({4{m[M_DQ]}} & ST_DQ) |
            ({4{m[M_SQ]}} & ST_SQ) |
            ({4{m[M_BANG]}} & ST_BANG) |
            ({4{m[M_CMT0]}} & ST_CMT0) |
            ({4{m[M_CMT1]}} & ST_CMT1) |
            ({4{m[M_CMT]}} & ST_CMT) |
            ({4{m[M_CDATA]}} & ST_CDATA) |
            ({4{m[M_PI0]}} & ST_PI0) |
            ({4{m[M_PI]}} & ST_PI);
    return state;
  endfunction

  // syntax flag of a byte from the state before it
  function automatic logic syntax_error(input logic [MODES-1:0] m, input logic [3:0] t,
                                        input logic x, input flags_t f);
    logic in_lt;
    logic in_etag;
    logic in_elem;
    logic in_aname;
    logic in_aeq;
    logic in_quote;
    in_lt = m[M_XL] && f.after_lt;
    in_etag = m[M_XL] && !f.after_lt && x;
    in_elem = m[M_A] && (t[A_SELEM] || t[A_SATTRS]);
    in_aname = m[M_A] && t[A_ANAME];
    in_aeq = m[M_A] && t[A_AEQ];
    in_quote = m[M_DQ] || m[M_SQ];
    return (in_lt && !(f.name || f.slash)) ||
           (in_elem && (f.lt || f.dquote || f.squote || f.equals || f.colon_bad ||
                        ((f.slash || f.space || f.name) && f.after_slash))) ||
           (in_aname && (f.dquote || f.squote || f.gt || f.slash || f.lt || f.colon_bad ||
                         (f.name && f.after_space))) ||
           (in_aeq && !(f.space || f.dquote || f.squote)) ||
           (in_quote && f.lt) ||
           (in_etag && (f.lt || f.colon_bad || (f.name && f.after_space) ||
                        (!f.name && f.after_open)));
  endfunction

  // stage 1: characters, with the look-back of the previous window in front
  chars_t chars [BACK_BYTES + WINDOW_BYTES];
  chars_t back [BACK_BYTES];

  always_comb begin
    for (int k = 0; k < BACK_BYTES; k++) begin
      chars[k] = back[k];
    end
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      chars[BACK_BYTES + i] = decode_chars(window_data[8*i +: 8]);
    end
  end

  // Windows before a document's last one carry 0 or 32 bytes, so the look-back only
  // ever takes the top of a full window. Cleared, it reads as no byte at all.
  always_ff @(posedge front_clk) begin
    for (int k = 0; k < BACK_BYTES; k++) begin
      if (!rst_n_sync || (window_valid && window_last)) begin
        back[k] <= '0;
      end else if (window_valid && window_bytes[5]) begin
        back[k] <= chars[WINDOW_BYTES + k];
      end
    end
  end

  // stage 1: byte flags
  flags_t flags [WINDOW_BYTES];
  code_t  codes [WINDOW_BYTES];

  always_comb begin
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      int     k;
      chars_t c;
      chars_t p1;
      chars_t p2;
      chars_t p3;
      chars_t p4;
      chars_t p5;
      chars_t p6;
      chars_t p7;
      chars_t p8;
      flags_t f;
      k = BACK_BYTES + i;
      c = chars[k];
      p1 = chars[k - 1];
      p2 = chars[k - 2];
      p3 = chars[k - 3];
      p4 = chars[k - 4];
      p5 = chars[k - 5];
      p6 = chars[k - 6];
      p7 = chars[k - 7];
      p8 = chars[k - 8];
      f.lt = c.lt;
      f.gt = c.gt;
      f.gt_cmt = c.gt && p1.dash && p2.dash;
      f.gt_cdata = c.gt && p1.rbracket && p2.rbracket;
      f.gt_pi = c.gt && p1.question;
      f.dquote = c.dquote;
      f.squote = c.squote;
      f.equals = c.equals;
      f.slash = c.slash;
      f.space = c.space;
      f.colon_bad = c.colon && !p1.name;
      f.name = c.name || (c.colon && p1.name);
      f.bang = c.bang;
      f.question = c.question;
      f.cmt_open = c.dash && p1.dash && p2.bang && p3.lt;
      f.cdata_open = c.lbracket && p8.lt && p7.bang && p6.lbracket && p5.upper_c &&
                     p4.upper_d && p3.upper_a && p2.upper_t && p1.upper_a;
      f.after_lt = p1.lt;
      f.after_slash = p1.slash;
      f.after_space = p1.space;
      f.after_open = p1.slash && p2.lt;
      flags[i] = f;
      codes[i] = encode(f);
    end
  end

  // stage 1: group maps, built from each group's last byte back to its first
  mode_map_t mode_maps [GROUPS];
  tag_map_t  tag_maps [GROUPS];
  end_map_t  end_maps [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      mode_map_t mode_map;
      tag_map_t  tag_map;
      end_map_t  end_map;
      for (int m = 0; m < MODES; m++) begin
        mode_map[m] = 4'(m);
      end
      for (int a = 0; a < 4; a++) begin
        tag_map[a] = 2'(a);
      end
      end_map = 2'b10;
      for (int i = GROUP_BYTES - 1; i >= 0; i--) begin
        flags_t f;
        f = flags[GROUP_BYTES * g + i];
        mode_map = mode_back(mode_map, f);
        tag_map = tag_back(tag_map, f);
        end_map = {end_map[end_step(1'b1, f)], end_map[end_step(1'b0, f)]};
      end
      mode_maps[g] = mode_map;
      tag_maps[g] = tag_map;
      end_maps[g] = end_map;
    end
  end

  // S2
  logic         s2_valid;
  logic [255:0] s2_data;
  logic [5:0]   s2_bytes;
  logic         s2_last;
  logic         s2_legal;
  code_t        s2_codes [WINDOW_BYTES];
  mode_map_t    s2_mode_maps [GROUPS];
  tag_map_t     s2_tag_maps [GROUPS];
  end_map_t     s2_end_maps [GROUPS];

  always_ff @(posedge front_clk) begin
    if (!rst_n_sync) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= window_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    s2_data <= window_data;
    s2_bytes <= window_bytes;
    s2_last <= window_last;
    s2_legal <= window_legal;
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      s2_codes[i] <= codes[i];
    end
    for (int g = 0; g < GROUPS; g++) begin
      s2_mode_maps[g] <= mode_maps[g];
      s2_tag_maps[g] <= tag_maps[g];
      s2_end_maps[g] <= end_maps[g];
    end
  end

  // Stage 2: the carried state, run through the four group maps. This chain is the
  // one-cycle recurrence between windows; it also gives each group's start.
  logic [MODES-1:0] carry_mode;
  logic [3:0]       carry_tag;
  logic             carry_end;
  logic [MODES-1:0] mode_starts [GROUPS + 1];
  logic [3:0]       tag_starts [GROUPS + 1];
  logic             end_starts [GROUPS + 1];

  always_comb begin
    mode_starts[0] = carry_mode;
    tag_starts[0] = carry_tag;
    end_starts[0] = carry_end;
    for (int g = 0; g < GROUPS; g++) begin
      mode_starts[g + 1] = follow(s2_mode_maps[g], mode_starts[g]);
      tag_starts[g + 1] = tag_follow(s2_tag_maps[g], tag_starts[g]);
      end_starts[g + 1] = s2_end_maps[g][end_starts[g]];
    end
  end

  always_ff @(posedge front_clk) begin
    if (!rst_n_sync || (s2_valid && s2_last)) begin
      carry_mode <= MODES'(1) << M_XL;
      carry_tag <= 4'(1) << A_SELEM;
      carry_end <= 1'b0;
    end else if (s2_valid && s2_bytes[5]) begin
      carry_mode <= mode_starts[GROUPS];
      carry_tag <= tag_starts[GROUPS];
      carry_end <= end_starts[GROUPS];
    end
  end

  // S3
  logic             s3_valid;
  logic [255:0]     s3_data;
  logic [5:0]       s3_bytes;
  logic             s3_last;
  logic             s3_legal;
  code_t            s3_codes [WINDOW_BYTES];
  logic [MODES-1:0] s3_mode_starts [GROUPS];
  logic [3:0]       s3_tag_starts [GROUPS];
  logic             s3_end_starts [GROUPS];
  flags_t           s3_first_flags [GROUPS];

  always_ff @(posedge front_clk) begin
    if (!rst_n_sync) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    s3_data <= s2_data;
    s3_bytes <= s2_bytes;
    s3_last <= s2_last;
    s3_legal <= s2_legal;
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      s3_codes[i] <= s2_codes[i];
    end
    for (int g = 0; g < GROUPS; g++) begin
      s3_mode_starts[g] <= mode_starts[g];
      s3_tag_starts[g] <= tag_starts[g];
      s3_end_starts[g] <= end_starts[g];
      s3_first_flags[g] <= decode(s2_codes[GROUP_BYTES * g]);
    end
  end

  // Stage 3: rerun each group from its start. The first byte of each group comes
  // decoded from stage 2, which keeps the decoder off the longest path.
  flags_t       s3_flags [WINDOW_BYTES];
  logic [3:0]   prev_state;
  logic [127:0] states;
  logic [31:0]  errors;

  always_comb begin
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      s3_flags[i] = i % GROUP_BYTES == 0 ? s3_first_flags[i / GROUP_BYTES] : decode(s3_codes[i]);
    end
  end

  always_comb begin
    flags_t first;
    first = s3_flags[0];
    prev_state = full_state(s3_mode_starts[0], s3_tag_starts[0], s3_end_starts[0], first.after_lt);
    for (int g = 0; g < GROUPS; g++) begin
      logic [MODES-1:0] m;
      logic [3:0]       t;
      logic             x;
      m = s3_mode_starts[g];
      t = s3_tag_starts[g];
      x = s3_end_starts[g];
      for (int i = 0; i < GROUP_BYTES; i++) begin
        int     n;
        flags_t f;
        logic   in_document;
        n = GROUP_BYTES * g + i;
        f = s3_flags[n];
        in_document = 6'(n) < s3_bytes;
        errors[n] = in_document && syntax_error(m, t, x, f);
        m = mode_step(m, f);
        t = tag_step(t, f);
        x = end_step(x, f);
        states[4*n +: 4] = {4{in_document}} & full_state(m, t, x, f.lt);
      end
    end
  end

  // S4
  always_ff @(posedge front_clk) begin
    if (!rst_n_sync) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= s3_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    class_data <= s3_data;
    class_bytes <= s3_bytes;
    class_last <= s3_last;
    class_legal <= s3_legal;
    class_prev_state <= prev_state;
    class_states <= states;
    class_errors <= errors;
  end

  assign busy = s2_valid || s3_valid || class_valid;

endmodule
