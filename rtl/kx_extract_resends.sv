// Holes and events of a declaration that makes the checker re-send attributes.
// We keep the prefix signature of each prefixed attribute among the first 16 of the open
// tag and count those equal to the declared prefix when its lookup reaches the slot register.
// The declaration's value end then owes the checker's 1 + ceil(n / 2) cycles as holes, and
// its n ATTR events to the event port model, a cycle after that slot's issue.
module kx_extract_resends
  import kx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n_sync,
  input  slot_t      slot,
  input  logic       pre_prefixed,
  input  logic       post_prefixed,
  output logic [4:0] resent,
  output logic [3:0] holes
);

  localparam logic [4:0] ATTRIBUTES = 5'd16;

  logic [4:0]       attrs;
  logic [15:0]      valid;
  logic [23:0]      signatures [16];
  logic             prefix_valid;
  logic [23:0]      prefix_signature;
  logic [4:0]       same_prefix;
  logic [3:0]       same_holes;

  // slot kinds
  logic attribute;
  logic name_start;
  logic local_part;
  logic declares;

  assign attribute = slot.valid && slot.lookup && slot.kind == KIND_ATTR;
  assign name_start = attribute && slot.first;
  assign local_part = attribute && !slot.first && !slot.prefix;
  // A namespace value is looked up only for a declaration, and its closing quote is its
  // terminator, so its value end is always in the post region.
  assign declares = slot.valid && slot.lookup && slot.kind == KIND_VALUE && slot.post.vend;

  assign resent = declares ? same_prefix : 5'd0;
  assign holes = declares ? same_holes : 4'd0;

  // prefixes equal to this local part
  logic [4:0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < 16; i++) begin
      count = count + 5'(valid[i] && signatures[i] == slot.signature);
    end
  end

  // value ends and closes, region by region
  logic [4:0]  attrs_pre;
  logic [15:0] valid_pre;
  logic [4:0]  attrs_next;
  logic [15:0] valid_next;
  logic [15:0] write_pre;
  logic [15:0] write_post;

  always_comb begin
    attrs_pre = attrs;
    valid_pre = valid;
    write_pre = '0;
    if (slot.pre.vend && attrs != ATTRIBUTES) begin
      write_pre[attrs[3:0]] = pre_prefixed && prefix_valid;
      valid_pre[attrs[3:0]] = pre_prefixed && prefix_valid;
      attrs_pre = attrs + 5'd1;
    end
    if (slot.pre.close != CLOSE_NONE) begin
      attrs_pre = '0;
      valid_pre = '0;
    end

    attrs_next = attrs_pre;
    valid_next = valid_pre;
    write_post = '0;
    if (slot.post.vend && attrs_pre != ATTRIBUTES) begin
      write_post[attrs_pre[3:0]] = post_prefixed && prefix_valid;
      valid_next[attrs_pre[3:0]] = post_prefixed && prefix_valid;
      attrs_next = attrs_pre + 5'd1;
    end
    if (slot.post.close != CLOSE_NONE) begin
      attrs_next = '0;
      valid_next = '0;
    end
  end

  // The prefix of a value end is always that of an earlier lookup, so both regions write the
  // signature held before this slot's own lookup.
  always_ff @(posedge clk) begin
    if (!rst_n_sync || (slot.valid && slot.document_end)) begin
      attrs <= '0;
      valid <= '0;
      prefix_valid <= 1'b0;
      same_prefix <= '0;
      same_holes <= '0;
    end else if (slot.valid) begin
      attrs <= attrs_next;
      valid <= valid_next;
      if (name_start) begin
        prefix_valid <= slot.prefix && !slot.long_name;
        same_prefix <= '0;
        same_holes <= '0;
      end else if (local_part) begin
        same_prefix <= slot.long_name ? 5'd0 : count;
        same_holes <= (slot.long_name || count == 5'd0) ? 4'd0 : 4'd1 + 4'((count + 5'd1) >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (name_start) begin
      prefix_signature <= slot.signature;
    end
    for (int i = 0; i < 16; i++) begin
      if (slot.valid && (write_pre[i] || write_post[i])) begin
        signatures[i] <= prefix_signature;
      end
    end
  end

endmodule
