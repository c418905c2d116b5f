// Holes owed by the tag closes of an issued slot. We count the namespace
// declarations among the first 16 attributes of the open tag and keep the 16
// innermost open elements that declared something with their depth and count.
// An end tag of such an element owes one hole per declaration and one more, and an
// empty element that declared something owes two more. Some slots cost the checker one
// more cycle and owe one more hole: one with the end of an empty namespace value beside
// other marks, one with the end tag of such an element before other work, and a document's last slot whose ERROR waits, because its events fill
// the checker's lanes or a prefixed attribute's late check holds it. owes_before marks
// the holes that pay for cycles ahead of the slot's last close.
module kx_extract_holes
  import kx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n_sync,
  input  logic       issue,
  input  logic       document_end,
  input  logic       pre_vend,
  input  logic       pre_declared,
  input  logic       pre_prefixed,
  input  logic [1:0] pre_close,
  input  logic       post_vend,
  input  logic       post_declared,
  input  logic       post_prefixed,
  input  logic [1:0] post_close,
  input  logic       post_chardata,
  input  logic signed [6:0] pre_count,
  input  logic signed [6:0] post_count,
  output logic [5:0] owed,
  output logic       owes_before,
  output logic       owes
);

  localparam int STACK = 16;
  localparam logic [4:0] ATTRIBUTES = 5'd16;

  typedef struct packed {
    logic [8:0]             depth;
    logic [4:0]             decls;
    logic [4:0]             attrs;
    logic [STACK-1:0]       valid;
    logic [STACK-1:0][8:0]  depths;
    logic [STACK-1:0][4:0]  counts;
  } tracker_t;

  typedef struct packed {
    tracker_t   next;
    logic [5:0] holes;
    logic       owing;
  } step_t;

  logic [8:0]            depth;
  logic [4:0]            decls;
  logic [4:0]            attrs;
  logic [STACK-1:0]      valid;
  logic [STACK-1:0][8:0] depths;
  logic [STACK-1:0][4:0] counts;

  tracker_t state;
  tracker_t after_post;
  step_t    pre_step;
  step_t    post_step;
  logic     split;
  logic     lead_alone;
  logic     crowded;
  logic     late;

  // one region step
  function automatic step_t step(input tracker_t current, input logic vend, input logic declared,
                                 input logic [1:0] close);
    tracker_t   next;
    logic [5:0] holes;
    logic       owing;
    next = current;
    holes = '0;
    owing = 1'b0;
    if (vend && current.attrs != ATTRIBUTES) begin
      next.attrs = current.attrs + 5'd1;
      if (declared) begin
        next.decls = current.decls + 5'd1;
      end
    end
    if (close == CLOSE_START) begin
      if (next.decls != 5'd0) begin
        next.valid = {current.valid[STACK-2:0], 1'b1};
        next.depths = {current.depths[STACK-2:0], current.depth + 9'd1};
        next.counts = {current.counts[STACK-2:0], next.decls};
      end
      next.depth = current.depth + 9'd1;
    end
    if (close == CLOSE_EMPTY && next.decls != 5'd0) begin
      holes = {1'b0, next.decls} + 6'd2;
      owing = 1'b1;
    end
    if (close == CLOSE_END) begin
      if (current.valid[0] && current.depths[0] == current.depth) begin
        holes = {1'b0, current.counts[0]} + 6'd1;
        owing = 1'b1;
        next.valid = {1'b0, current.valid[STACK-1:1]};
        next.depths = {9'd0, current.depths[STACK-1:1]};
        next.counts = {5'd0, current.counts[STACK-1:1]};
      end
      if (current.depth != 9'd0) begin
        next.depth = current.depth - 9'd1;
      end
    end
    if (close != CLOSE_NONE) begin
      next.decls = '0;
      next.attrs = '0;
    end
    return {next, holes, owing};
  endfunction

  always_comb begin
    state = {depth, decls, attrs, valid, depths, counts};
    pre_step = step(state, pre_vend, pre_declared, pre_close);
    post_step = step(pre_step.next, post_vend, post_declared, post_close);
    after_post = post_step.next;
    owed = pre_step.holes + post_step.holes + {5'd0, split} + {5'd0, lead_alone} + {5'd0, crowded || late};
    owes_before = pre_step.owing || split;
    owes = pre_step.owing || post_step.owing || split || crowded || late;
  end

  // A declaration must be accepted, and the bindings that an end tag restores must be back,
  // before the closes beside them resolve.
  // The checker runs a pre region that frees a declaring element's scope on its own, and
  // the close after it waits for all of the N + 1 restores, so the slot owes one more hole.
  // An empty-element tag already owes N + 2, because its last declaration may go in the
  // cycle before its close, and then the first restore waits behind that declaration's log write.
  always_comb begin
    split = (pre_vend && pre_declared && (post_vend || post_close != CLOSE_NONE)) ||
            (post_vend && post_declared && (pre_vend || pre_close != CLOSE_NONE));
    lead_alone = pre_step.owing && pre_close == CLOSE_END && post_close != CLOSE_NONE;
  end

  // character data since the last tag close, as the checker's pending text
  // The count saturates well above 256, which is all that the checker asks of it.
  localparam logic signed [10:0] TEXT_CAP = 11'sd511;

  logic signed [10:0] text_run;
  logic signed [10:0] text_sum;
  logic signed [10:0] text_next;
  logic               text_long;

  assign text_long = text_run >= 11'sd256;
  assign text_sum = text_run + 11'(pre_count) + 11'(post_count);

  always_comb begin
    if (post_close != CLOSE_NONE) begin
      text_next = 11'(post_count);
    end else if (pre_close != CLOSE_NONE) begin
      text_next = 11'(pre_count) + 11'(post_count);
    end else begin
      text_next = (text_sum > TEXT_CAP) ? TEXT_CAP : text_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync || (issue && document_end)) begin
      text_run <= '0;
    end else if (issue) begin
      text_run <= text_next;
    end
  end

  // At a document's end the checker takes the last slot's closes whole, and with the TEXT of
  // the character data after them it may have four events besides its ERROR: a value end, a
  // leading close, the TEXT of over 255 bytes before that close, a second attribute and the
  // close. Those four take every lane, and its ERROR and DOC_END take a second cycle.
  logic [2:0] end_events;

  assign end_events = {2'd0, pre_vend && !pre_declared} + {2'd0, pre_close != CLOSE_NONE} +
                      {2'd0, pre_close != CLOSE_NONE && text_long} + {2'd0, post_vend && !post_declared} +
                      {2'd0, post_chardata};
  assign crowded = document_end && post_close != CLOSE_NONE && end_events >= 3'd3;

  // A prefixed attribute among the first 16 whose value ends before a start tag's or
  // empty-element tag's close in the slot is checked against the others a cycle late. At a
  // document's end the checker cannot owe that ERROR, so the ERROR and DOC_END take a
  // second cycle, as for a crowded slot.
  logic pre_opens;
  logic post_opens;
  logic pre_late;
  logic post_late;

  assign pre_opens = pre_close == CLOSE_START || pre_close == CLOSE_EMPTY;
  assign post_opens = post_close == CLOSE_START || post_close == CLOSE_EMPTY;
  assign pre_late = pre_vend && pre_prefixed && state.attrs != ATTRIBUTES &&
                    (pre_opens || (pre_close == CLOSE_NONE && post_opens));
  assign post_late = post_vend && post_prefixed && pre_step.next.attrs != ATTRIBUTES && post_opens;
  assign late = document_end && !pre_step.owing && !post_step.owing && (pre_late || post_late);

  // cleared at a document end
  always_ff @(posedge clk) begin
    if (!rst_n_sync || (issue && document_end)) begin
      depth <= '0;
      decls <= '0;
      attrs <= '0;
      valid <= '0;
    end else if (issue) begin
      depth <= after_post.depth;
      decls <= after_post.decls;
      attrs <= after_post.attrs;
      valid <= after_post.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      depths <= after_post.depths;
      counts <= after_post.counts;
    end
  end

endmodule
