// Unit bench for kx_ingress and kx_classify
`timescale 1ps / 1ps

module classify_tb;
  import kx_pkg::*;

  localparam int MAX_BEATS = 1 << 17;
  localparam int FIRST_SWEEP_CYCLES = 256;
  localparam int LATENCY = 3;

  // clock, reset and hold
  logic clk = 1'b0;
  logic rst_n_sync = 1'b0;
  logic hold = 1'b0;
  logic front_clk;

  always #625 clk = ~clk;

  kx_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (1'b0),
    .gated_clk   (front_clk)
  );

  // devices
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         flush_request = 1'b0;
  logic         engine_idle;
  logic         sweep_busy = 1'b0;
  logic         sweep_start;
  logic         flush_pending;
  logic         window_valid;
  logic [255:0] window_data;
  logic [5:0]   window_bytes;
  logic         window_last;
  logic         window_legal;
  logic         ingress_busy;
  logic         class_valid;
  logic [255:0] class_data;
  logic [5:0]   class_bytes;
  logic         class_last;
  logic         class_legal;
  logic [3:0]   class_prev_state;
  logic [127:0] class_states;
  logic [31:0]  class_errors;
  logic         classify_busy;

  kx_ingress u_ingress (
    .clk           (clk),
    .front_clk     (front_clk),
    .rst_n_sync    (rst_n_sync),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .hold          (hold),
    .flush_request (flush_request),
    .engine_idle   (engine_idle),
    .sweep_busy    (sweep_busy),
    .sweep_start   (sweep_start),
    .flush_pending (flush_pending),
    .window_valid  (window_valid),
    .window_data   (window_data),
    .window_bytes  (window_bytes),
    .window_last   (window_last),
    .window_legal  (window_legal),
    .busy          (ingress_busy)
  );

  kx_classify u_classify (
    .front_clk        (front_clk),
    .rst_n_sync       (rst_n_sync),
    .window_valid     (window_valid),
    .window_data      (window_data),
    .window_bytes     (window_bytes),
    .window_last      (window_last),
    .window_legal     (window_legal),
    .class_valid      (class_valid),
    .class_data       (class_data),
    .class_bytes      (class_bytes),
    .class_last       (class_last),
    .class_legal      (class_legal),
    .class_prev_state (class_prev_state),
    .class_states     (class_states),
    .class_errors     (class_errors),
    .busy             (classify_busy)
  );

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // vectors: beat = {flags, keep, data}; expected = {legal, last, bytes, prev, errors, states}
  logic [291:0] beats [MAX_BEATS];
  logic [171:0] expected [MAX_BEATS];
  logic [31:0]  beat_count_word [1];
  int           beat_count;

  // symbol table stand-in: a sweep keeps sweep_busy high for a while
  int sweep_cycles = FIRST_SWEEP_CYCLES;
  int sweep_left = 0;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      sweep_left <= 0;
      sweep_busy <= 1'b0;
    end else if (sweep_start) begin
      sweep_left <= sweep_cycles;
      sweep_busy <= 1'b1;
      sweep_cycles <= 4 + $urandom_range(60);
    end else if (sweep_left > 1) begin
      sweep_left <= sweep_left - 1;
    end else begin
      sweep_left <= 0;
      sweep_busy <= 1'b0;
    end
  end

  // later stages stand-in: busy for a few cycles after each window
  int downstream_left = 0;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      downstream_left <= 0;
    end else if (!hold && class_valid) begin
      downstream_left <= $urandom_range(12);
    end else if (downstream_left > 0) begin
      downstream_left <= downstream_left - 1;
    end
  end

  assign engine_idle = !(ingress_busy || classify_busy || downstream_left != 0);

  // scoreboard
  int    sent_index [$];
  int    sent_tick [$];
  int    ticks = 0;
  int    accepted = 0;
  int    compared = 0;
  int    compared_bytes = 0;
  int    held_windows = 0;

  logic         held_edge = 1'b0;
  logic [434:0] held_outputs;
  logic [262:0] held_window;

  function automatic logic [434:0] outputs_now();
    return {class_valid, class_data, class_bytes, class_last, class_legal, class_prev_state,
            class_states, class_errors};
  endfunction

  task automatic compare_window(input int index);
    logic [291:0] beat;
    logic [171:0] want;
    logic [5:0]   bytes;
    beat = beats[index];
    want = expected[index];
    bytes = want[169:164];
    compared++;
    if (class_data !== beat[255:0]) fail($sformatf("beat %0d: data", index));
    if (class_legal !== want[171]) fail($sformatf("beat %0d: legal %0b", index, class_legal));
    if (class_last !== want[170]) fail($sformatf("beat %0d: last %0b", index, class_last));
    if (class_bytes !== bytes) fail($sformatf("beat %0d: bytes %0d, want %0d", index, class_bytes, bytes));
    if (class_prev_state !== want[163:160]) begin
      fail($sformatf("beat %0d: prev state %0d, want %0d", index, class_prev_state, want[163:160]));
    end
    for (int i = 0; i < 32; i++) begin
      compared_bytes++;
      if (class_states[4*i +: 4] !== want[4*i +: 4] || class_errors[i] !== want[128 + i]) begin
        fail($sformatf("beat %0d byte %0d (%02x): state %0d error %0b, want %0d %0b", index, i,
                       beat[8*i +: 8], class_states[4*i +: 4], class_errors[i], want[4*i +: 4],
                       want[128 + i]));
        break;
      end
    end
  endtask

  always @(posedge clk) begin : monitor
    logic tick;
    logic accept;
    tick = !hold;
    accept = s_axis_tvalid && s_axis_tready;
    if (hold && s_axis_tready) fail("tready high during hold");
    if (!rst_n_sync && s_axis_tready) fail("tready high during reset");

    if (tick) begin
      ticks++;
      if (window_valid) begin
        if (sent_index.size() == 0) begin
          fail("window without a beat");
        end else if (window_bytes !== expected[sent_index[sent_index.size() - 1]][169:164]) begin
          fail($sformatf("beat %0d: window bytes %0d", sent_index[sent_index.size() - 1], window_bytes));
        end
      end
      if (class_valid) begin
        if (sent_index.size() == 0) begin
          fail("window out of nowhere");
        end else begin
          if (sent_tick[0] != ticks - 1 - LATENCY) begin
            fail($sformatf("beat %0d out after %0d front cycles", sent_index[0], ticks - 1 - sent_tick[0]));
          end else begin
            compare_window(sent_index[0]);
          end
          sent_index.delete(0);
          sent_tick.delete(0);
        end
      end else if (sent_index.size() != 0 && sent_tick[0] == ticks - 1 - LATENCY) begin
        fail($sformatf("beat %0d missing", sent_index[0]));
        sent_index.delete(0);
        sent_tick.delete(0);
      end
    end else if (class_valid) begin
      held_windows++;
    end
    held_edge = !tick;
    held_outputs = outputs_now();
    held_window = {window_valid, window_bytes, window_data};

    if (!rst_n_sync) begin
      sent_index.delete();
      sent_tick.delete();
    end else if (accept) begin
      sent_index.push_back(accepted);
      sent_tick.push_back(ticks);
      accepted++;
    end
  end

  // an edge without a front clock edge changes nothing
  always @(negedge clk) begin
    if (held_edge) begin
      if (outputs_now() !== held_outputs) fail("classifier outputs moved during hold");
      if ({window_valid, window_bytes, window_data} !== held_window) fail("port register moved during hold");
    end
  end

  // flush and sweep reference, with coverage of the cases that matter
  typedef enum {
    REF_DRAIN,
    REF_SWEEP_RISE,
    REF_SWEEP_FALL,
    REF_OPEN
  } ref_phase_t;

  ref_phase_t ref_phase = REF_DRAIN;
  logic       ref_open = 1'b0;
  logic       ref_in_document = 1'b0;
  logic       ref_armed = 1'b0;
  logic       ref_pending = 1'b0;
  logic       ref_sweep_start = 1'b0;
  int         cover_close_idle = 0;
  int         cover_close_tlast_armed = 0;
  int         cover_close_tlast_same = 0;
  int         cover_arm_first_beat = 0;
  int         cover_merge_armed = 0;
  int         cover_merge_closed = 0;
  int         sweeps = 0;

  always @(posedge clk) begin : flush_reference
    logic accept;
    logic request;
    logic close;
    accept = s_axis_tvalid && s_axis_tready;
    request = flush_request;
    if (!rst_n_sync) begin
      ref_phase <= REF_DRAIN;
      ref_open <= 1'b0;
      ref_in_document <= 1'b0;
      ref_armed <= 1'b0;
      ref_pending <= 1'b0;
      ref_sweep_start <= 1'b0;
    end else begin
      if (s_axis_tready !== (ref_open && !hold)) fail($sformatf("tready %0b", s_axis_tready));
      if (sweep_start !== ref_sweep_start) fail($sformatf("sweep_start %0b", sweep_start));
      if (flush_pending !== ref_pending) fail($sformatf("flush_pending %0b", flush_pending));
      if (sweep_start) sweeps++;

      ref_sweep_start <= 1'b0;
      if (accept) ref_in_document <= !s_axis_tlast;
      if (request) ref_pending <= 1'b1;
      if (request && ref_phase != REF_OPEN) cover_merge_closed++;

      close = (request || ref_armed) && (accept ? s_axis_tlast : !ref_in_document);
      case (ref_phase)
        REF_OPEN: begin
          if (close) begin
            ref_phase <= REF_DRAIN;
            ref_open <= 1'b0;
            ref_armed <= 1'b0;
            if (!accept) cover_close_idle++;
            else if (ref_armed) cover_close_tlast_armed++;
            else cover_close_tlast_same++;
          end else if (request) begin
            ref_armed <= 1'b1;
            if (ref_armed) cover_merge_armed++;
            if (accept && !ref_in_document) cover_arm_first_beat++;
          end
        end
        REF_DRAIN: begin
          if (engine_idle) begin
            ref_phase <= REF_SWEEP_RISE;
            ref_sweep_start <= 1'b1;
          end
        end
        REF_SWEEP_RISE: begin
          if (sweep_busy) ref_phase <= REF_SWEEP_FALL;
        end
        REF_SWEEP_FALL: begin
          if (!sweep_busy) begin
            ref_phase <= REF_OPEN;
            ref_open <= 1'b1;
            ref_pending <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold comes in bursts; the extractor drops it in reset.
  always @(negedge clk) begin
    if (!rst_n_sync) begin
      hold <= 1'b0;
    end else if (hold) begin
      hold <= $urandom_range(99) < 60;
    end else begin
      hold <= $urandom_range(99) < 8;
    end
  end

  // random flush requests, and one we place
  bit flush_enabled = 1'b0;
  bit flush_force = 1'b0;

  always @(negedge clk) begin
    flush_request <= flush_force || (flush_enabled && rst_n_sync && $urandom_range(999) < 4);
  end

  task automatic reset_engine(input int cycles);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    rst_n_sync = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n_sync = 1'b1;
  endtask

  task automatic send_beat(input int index);
    logic [291:0] beat;
    beat = beats[index];
    s_axis_tdata = beat[255:0];
    s_axis_tkeep = beat[287:256];
    s_axis_tlast = beat[288];
    s_axis_tvalid = 1'b1;
    do begin
      @(negedge clk);
    end while (accepted <= index);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {8{$urandom()}};
    s_axis_tkeep = $urandom();
    s_axis_tlast = $urandom_range(1);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((sent_index.size() != 0 || !engine_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited == limit) fail("pipeline did not drain");
  endtask

  initial begin : stimulus
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      fail("no +vectors=<folder>");
      $display("BENCH FAIL");
      $finish;
    end
    beat_count_word[0] = '0;
    $readmemh({folder, "/count.hex"}, beat_count_word);
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/expected.hex"}, expected);
    beat_count = int'(beat_count_word[0]);
    if (beat_count == 0 || beat_count > MAX_BEATS) fail("no vectors");

    // reset and the first sweep
    repeat (8) @(negedge clk);
    rst_n_sync = 1'b1;
    wait (s_axis_tready);

    // a request between documents closes at once
    @(posedge clk);
    flush_force = 1'b1;
    @(posedge clk);
    flush_force = 1'b0;
    @(negedge clk);
    if (s_axis_tready) fail("port open after a request between documents");
    wait (s_axis_tready);

    flush_enabled = 1'b1;
    for (int b = 0; b < beat_count; b++) begin
      if (beats[b][289]) begin
        reset_engine(3 + $urandom_range(5));
        wait (s_axis_tready);
      end
      if ($urandom_range(9) < 3) begin
        repeat ($urandom_range(4)) @(negedge clk);
      end
      send_beat(b);
    end
    flush_enabled = 1'b0;
    wait_drained(10000);

    $display("%0d beats sent, %0d windows compared (%0d bytes), %0d held, %0d sweeps",
             accepted, compared, compared_bytes, held_windows, sweeps);
    $display("flush cover: idle %0d, tlast armed %0d, tlast same cycle %0d, first beat %0d, merged armed %0d, merged closed %0d",
             cover_close_idle, cover_close_tlast_armed, cover_close_tlast_same,
             cover_arm_first_beat, cover_merge_armed, cover_merge_closed);
    if (cover_close_idle == 0 || cover_close_tlast_armed == 0 || cover_close_tlast_same == 0 ||
        cover_arm_first_beat == 0 || cover_merge_armed == 0 || cover_merge_closed == 0 ||
        held_windows == 0) begin
      fail("a flush or hold case was never exercised");
    end
    if (compared == 0) fail("nothing compared");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
