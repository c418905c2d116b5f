// Unit bench for kx_extract
`timescale 1ps / 1ps

module extract_tb;
  import kx_pkg::*;

  localparam int MAX_WINDOWS = 1 << 16;
  localparam int MAX_SLOTS = 1 << 17;
  localparam int SLOT_BITS = $bits(slot_t);

  // vectors
  logic [435:0] window_words [MAX_WINDOWS];
  logic [727:0] slot_words [MAX_SLOTS];
  int    window_count;
  int    slot_count;
  int    slot_width;
  string vectors;
  int    seed = 1;
  int    gap_percent = 10;
  int    miss_percent = 5;
  int    pressure_percent = 2;

  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_extract";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("miss=%d", miss_percent));
    void'($value$plusargs("pressure=%d", pressure_percent));
    void'($urandom(seed));
    handle = $fopen({vectors, "/counts.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d %d %d", window_count, slot_count, slot_width) != 3) begin
      $display("FAIL no vectors in %s", vectors);
      $display("BENCH FAIL");
      $finish(0);
    end
    $fclose(handle);
    if (slot_width != SLOT_BITS || window_count == 0 || window_count > MAX_WINDOWS || slot_count > MAX_SLOTS) begin
      $display("FAIL vectors do not fit: %0d windows, %0d slots of %0d bits", window_count, slot_count, slot_width);
      $display("BENCH FAIL");
      $finish(0);
    end
    $readmemh({vectors, "/windows.hex"}, window_words, 0, window_count - 1);
    $readmemh({vectors, "/slots.hex"}, slot_words, 0, slot_count - 1);
  end

  // clock, reset and the front clock gate
  logic clk = 1'b0;
  logic rst_n_sync = 1'b0;
  logic hold;
  logic port_hold;
  logic front_clk;

  always #625 clk = ~clk;

  kx_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (1'b0),
    .gated_clk   (front_clk)
  );

  // classifier stand-in: one window per front clock, now and then none
  logic         class_valid;
  logic [255:0] class_data;
  logic [5:0]   class_bytes;
  logic         class_last;
  logic         class_legal;
  logic [3:0]   class_prev_state;
  logic [127:0] class_states;
  logic [31:0]  class_errors;
  logic [5:0]   class_slots;
  int           next_window = 0;

  always @(posedge front_clk) begin
    if (!rst_n_sync) begin
      class_valid <= 1'b0;
    end else if (next_window < window_count && $urandom_range(0, 99) >= gap_percent) begin
      {class_slots, class_prev_state, class_legal, class_last, class_bytes, class_errors, class_states,
       class_data} <= window_words[next_window][433:0];
      class_valid <= 1'b1;
      next_window++;
    end else begin
      class_valid <= 1'b0;
    end
  end

  // symbol table and checker stand-ins
  logic insert_miss = 1'b0;
  logic back_pressure = 1'b0;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      insert_miss <= 1'b0;
      back_pressure <= 1'b0;
    end else begin
      insert_miss <= $urandom_range(0, 99) < miss_percent;
      if (back_pressure) begin
        back_pressure <= $urandom_range(0, 99) < 70;
      end else begin
        back_pressure <= $urandom_range(0, 99) < pressure_percent;
      end
    end
  end

  slot_t slot;
  logic  busy;

  kx_extract dut (
    .clk              (clk),
    .front_clk        (front_clk),
    .rst_n_sync       (rst_n_sync),
    .class_valid      (class_valid),
    .class_data       (class_data),
    .class_bytes      (class_bytes),
    .class_last       (class_last),
    .class_legal      (class_legal),
    .class_prev_state (class_prev_state),
    .class_states     (class_states),
    .class_errors     (class_errors),
    .insert_miss      (insert_miss),
    .back_pressure    (back_pressure),
    .hold             (hold),
    .port_hold        (port_hold),
    .slot             (slot),
    .busy             (busy)
  );

  int     failures = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // slot fields that differ where the model cares
  function automatic string field_names(input slot_t diff);
    string names;
    names = "";
    if (diff.valid != 0) names = {names, " valid"};
    if (diff.lookup != 0) names = {names, " lookup"};
    if (diff.kind != 0) names = {names, " kind"};
    if (diff.prefix != 0) names = {names, " prefix"};
    if (diff.first != 0) names = {names, " first"};
    if (diff.long_name != 0) names = {names, " long_name"};
    if (diff.xml_uri != 0) names = {names, " xml_uri"};
    if (diff.xmlns_uri != 0) names = {names, " xmlns_uri"};
    if (diff.key != 0) names = {names, " key"};
    if (diff.length != 0) names = {names, " length"};
    if (diff.set_index != 0) names = {names, " set_index"};
    if (diff.signature != 0) names = {names, " signature"};
    if (diff.pre != 0) names = {names, " pre"};
    if (diff.post != 0) names = {names, " post"};
    if (diff.errors != 0) names = {names, " errors"};
    if (diff.window_first != 0) names = {names, " window_first"};
    if (diff.window_bytes != 0) names = {names, " window_bytes"};
    if (diff.document_end != 0) names = {names, " document_end"};
    if (diff.unclosed_state != 0) names = {names, " unclosed_state"};
    return names;
  endfunction

  // event port model, from the slot register
  // A second reckoning of the port's events: a TEXT before a close after more than 255 bytes,
  // an ERROR for the slot's own errors, an end tag at depth 0, and at a document's end for an
  // open element, markup or a close or value end in the slot, then the pending TEXT and DOC_END.
  int port_text = 0;
  int port_depth = 0;
  int port_backlog = 0;
  int port_owed = 0;
  bit port_prefixed = 1'b0;
  int port_holds = 0;

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic bit port_step(input slot_t s, input int resent);
    bit pre_close;
    bit post_close;
    bit pre_long;
    bit post_long;
    bit underflow;
    bit error;
    bit tag;
    bit prefixed;
    int text;
    int depth;
    int events;
    int ahead;
    int total;
    int late;
    int owed_next;
    pre_close = s.pre.close != CLOSE_NONE;
    post_close = s.post.close != CLOSE_NONE;
    text = port_text;
    pre_long = pre_close && text > 255;
    text = clamp((pre_close ? 0 : text) + int'(s.pre.text), 0, 1023);
    post_long = post_close && text > 255;
    text = clamp((post_close ? 0 : text) + int'(s.post.text), 0, 1023);
    depth = port_depth;
    underflow = 1'b0;
    for (int region = 0; region < 2; region++) begin
      logic [1:0] close;
      close = region == 0 ? s.pre.close : s.post.close;
      if (close == CLOSE_START) begin
        depth = clamp(depth + 1, 0, 1023);
      end else if (close == CLOSE_END) begin
        if (depth == 0) begin
          underflow = 1'b1;
        end else begin
          depth--;
        end
      end
    end
    prefixed = (s.lookup && s.kind == KIND_ELEM) ? !s.first : port_prefixed;
    error = s.errors != 0 || s.long_name || underflow ||
            (s.document_end && (s.unclosed_state || depth != 0 || s.pre.vend || s.post.vend ||
                                s.pre.close == CLOSE_END || s.post.close == CLOSE_END ||
                                (pre_close && port_prefixed) || (post_close && prefixed)));
    events = int'(s.pre.vend) + int'(pre_long) + int'(pre_close) + int'(s.post.vend) + int'(post_long) +
             int'(post_close) + int'(error) + resent + (s.document_end ? 1 + int'(text != 0) : 0);
    ahead = post_close ? int'(s.pre.vend) + int'(pre_long) + int'(pre_close) + int'(s.post.vend) + int'(post_long) +
                         resent :
                         int'(s.pre.vend) + int'(pre_long);
    tag = s.valid && (pre_close || post_close);
    total = port_backlog + (s.valid ? events : 0);
    if (s.valid && s.document_end && total % 2 == 1) begin
      total++;
    end
    late = (port_backlog + ahead) / 2;
    owed_next = port_owed > 0 ? port_owed - 1 : 0;
    if (tag && late > 1 && late - 1 > owed_next) begin
      owed_next = late - 1;
    end
    port_backlog = clamp(total - 2, 0, 63);
    port_owed = owed_next;
    if (s.valid) begin
      port_text = s.document_end ? 0 : text;
      port_depth = s.document_end ? 0 : depth;
      port_prefixed = prefixed && !s.document_end;
    end
    return owed_next > 0;
  endfunction

  // cycle model of issue, holes and hold
  int     taken = 0;
  int     issued = 0;
  int     checked = 0;
  int     pending = 0;
  int     owed = 0;
  bit     pressure_seen = 1'b0;
  bit     port_seen = 1'b0;
  bit     issue_seen = 1'b0;
  int     resident_cycles = 0;
  int     resident_holes = 0;
  int     resident_slots = 0;
  int     stall_free = 0;
  int     holes = 0;
  bit     close_holes = 1'b0;
  int     resend_left = 0;
  int     resend_slots = 0;

  always @(posedge clk) begin : model
    bit   hole;
    bit   expect_issue;
    bit   expect_hold;
    bit   expect_port;
    int   close_owed;
    int   resent;
    int   resend_holes;
    slot_t expected;
    slot_t care;
    slot_t diff;
    cycle++;
    if (!rst_n_sync) begin
      pending = 0;
      owed = 0;
      close_holes = 1'b0;
      resend_left = 0;
      pressure_seen = 1'b0;
      port_seen = 1'b0;
      port_text = 0;
      port_depth = 0;
      port_backlog = 0;
      port_owed = 0;
      port_prefixed = 1'b0;
      issue_seen = 1'b0;
    end else begin
      // slot register shows the previous cycle's issue
      if ($isunknown(slot.valid) || slot.valid !== issue_seen) begin
        fail($sformatf("slot.valid %b, expected %b", slot.valid, issue_seen));
      end
      resent = 0;
      if (slot.valid === 1'b1 && checked < slot_count) begin
        resent = int'(slot_words[checked][2*SLOT_BITS+7 +: 5]);
        expected = slot_words[checked][SLOT_BITS-1:0];
        care = slot_words[checked][2*SLOT_BITS-1:SLOT_BITS];
        diff = (slot ^ expected) & care;
        if (diff !== '0) begin
          fail($sformatf("slot %0d of window %0d differs in%s (pre %h/%h post %h/%h)", checked,
                         slot_words[checked][727:2*SLOT_BITS+12], field_names(diff),
                         slot.pre, expected.pre, slot.post, expected.post));
        end
        checked++;
      end

      hole = owed > 0 || pressure_seen || port_seen;
      expect_issue = pending > 0 && !hole;
      expect_hold = pending > 0 && (hole || pending > 1);
      if ($isunknown(hold) || hold !== expect_hold) begin
        fail($sformatf("hold %b, expected %b with %0d slots left, %0d holes owed", hold, expect_hold, pending, owed));
      end
      // holes of a slot that owes some ahead of its last close, shown with or without a window behind
      close_holes = close_holes && owed > 0;
      // A hold for the event port or for re-sent attributes closes the port whether or not a
      // window is pending.
      expect_port = expect_hold || close_holes || port_seen || resend_left > 0;
      if ($isunknown(port_hold) || port_hold !== expect_port) begin
        fail($sformatf("port_hold %b, expected %b with %0d holes owed", port_hold, expect_port, owed));
      end

      if (pending > 0) begin
        resident_cycles++;
        resident_holes += hole;
        holes += hole;
      end
      close_owed = 0;
      if (expect_issue) begin
        close_owed = int'(slot_words[issued][2*SLOT_BITS +: 6]);
        close_holes = slot_words[issued][2*SLOT_BITS + 6] && close_owed > 0;
        issued++;
        pending--;
        resident_slots++;
        if (pending == 0) begin
          if (resident_holes == 0) begin
            stall_free++;
            if (resident_cycles != resident_slots) begin
              fail($sformatf("window of %0d slots took %0d cycles", resident_slots, resident_cycles));
            end
          end
        end
      end
      // A re-sending declaration owes its holes from the slot register.
      resend_holes = resent > 0 ? 1 + (resent + 1) / 2 : 0;
      resend_slots += int'(resent > 0);
      resend_left = resend_holes > 0 ? resend_holes : resend_left > 0 ? resend_left - 1 : 0;
      owed = (owed > 0 ? owed - 1 : 0) + int'(insert_miss) + close_owed + resend_holes;
      pressure_seen = back_pressure;
      // The count's state shows in a hold only when it matters, so it is held to the model too.
      if (int'(dut.port_backlog) != port_backlog || int'(dut.port_owed) != port_owed ||
          int'(dut.port_text) != port_text || int'(dut.port_depth) != port_depth ||
          dut.port_prefixed != port_prefixed) begin
        fail($sformatf("event count backlog %0d owed %0d text %0d depth %0d prefixed %b, expected %0d %0d %0d %0d %b",
                       dut.port_backlog, dut.port_owed, dut.port_text, dut.port_depth, dut.port_prefixed,
                       port_backlog, port_owed, port_text, port_depth, port_prefixed));
      end
      port_seen = port_step(slot, resent);
      port_holds += int'(port_seen);
      issue_seen = expect_issue;

      if (!hold && class_valid) begin
        if (pending != 0) begin
          fail("window taken while the last one had slots left");
        end
        pending = int'(class_slots);
        taken++;
        resident_cycles = 0;
        resident_holes = 0;
        resident_slots = 0;
      end
    end
  end

  initial begin
    longint limit;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n_sync = 1'b1;
    limit = 64'(slot_count) * 40 + 10000;
    while (checked < slot_count && cycle < limit && failures < 20) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    $display("%0d windows, %0d slots checked of %0d, %0d cycles, %0d holes, %0d stall-free windows, %0d event port holds, %0d re-sending declarations",
             taken, checked, slot_count, cycle, holes, stall_free, port_holds, resend_slots);
    if (port_holds == 0) begin
      fail("the event port model never held");
    end
    if (resend_slots == 0) begin
      fail("no declaration re-sent an attribute");
    end
    if (checked != slot_count) begin
      fail($sformatf("%0d slots seen, expected %0d", checked, slot_count));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
