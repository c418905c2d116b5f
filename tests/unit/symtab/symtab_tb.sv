// Unit bench for kx_symtab
`timescale 1ps / 1ps

module symtab_tb;
  import kx_pkg::*;

  localparam int LATENCY = 3;
  localparam int SWEEP_CYCLES = 256;
  localparam int QUEUE_DEPTH = 4;
  localparam int TIMEOUT_CYCLES = 200000;

  localparam int OP_SLOT = 0;
  localparam int OP_MODE = 1;
  localparam int OP_SWEEP = 2;

  typedef struct {
    int     code;
    slot_t  slot;
    token_t token;
    int     hole_percent;
    int     min_delay;
    int     max_delay;
  } op_t;

  typedef struct {
    token_t token;
    int     cycle;
  } expect_t;

  typedef enum int {
    PHASE_RUN,
    PHASE_IDLE,
    PHASE_SWEEP,
    PHASE_DRAIN,
    PHASE_DONE
  } phase_t;

  // clock and device
  logic   clk = 1'b0;
  logic   rst_n_sync = 1'b0;
  slot_t  slot;
  logic   sweep_start;
  token_t token;
  logic   insert_miss;
  logic   sweep_busy;
  logic   busy;
  logic   lookup_pulse;
  logic   insert_pulse;

  always #625 clk = ~clk;

  kx_symtab dut (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .slot         (slot),
    .sweep_start  (sweep_start),
    .token        (token),
    .insert_miss  (insert_miss),
    .sweep_busy   (sweep_busy),
    .busy         (busy),
    .lookup_pulse (lookup_pulse),
    .insert_pulse (insert_pulse)
  );

  // vectors
  op_t ops[$];

  task automatic load(input string path);
    int     fd;
    int     count;
    string  word;
    op_t    op;
    logic [31:0] fields[7];
    logic [255:0] key;
    logic [31:0] length;
    logic [31:0] set_index;
    logic [31:0] signature;
    logic [31:0] marks[7];
    logic [31:0] result[3];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    while (!$feof(fd)) begin
      word = "";
      count = $fscanf(fd, "%s", word);
      if (count != 1) begin
        break;
      end
      op = '{default: 0};
      if (word == "mode") begin
        op.code = OP_MODE;
        count = $fscanf(fd, "%d %d %d", op.hole_percent, op.min_delay, op.max_delay);
      end else if (word == "sweep") begin
        op.code = OP_SWEEP;
      end else if (word == "slot") begin
        op.code = OP_SLOT;
        count = $fscanf(fd, "%h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3],
                        fields[4], fields[5], fields[6]);
        count = $fscanf(fd, "%h %h %h %h", key, length, set_index, signature);
        count = $fscanf(fd, "%h %h %h %h %h %h %h", marks[0], marks[1], marks[2], marks[3],
                        marks[4], marks[5], marks[6]);
        count = $fscanf(fd, "%h %h %h", result[0], result[1], result[2]);
        op.slot.valid = 1'b1;
        op.slot.lookup = fields[0][0];
        op.slot.kind = fields[1][1:0];
        op.slot.prefix = fields[2][0];
        op.slot.first = fields[3][0];
        op.slot.long_name = fields[4][0];
        op.slot.xml_uri = fields[5][0];
        op.slot.xmlns_uri = fields[6][0];
        op.slot.key = key;
        op.slot.length = length[5:0];
        op.slot.set_index = set_index[7:0];
        op.slot.signature = signature[23:0];
        op.slot.pre = marks[0][10:0];
        op.slot.post = marks[1][10:0];
        op.slot.errors = marks[2][15:0];
        op.slot.window_first = marks[3][0];
        op.slot.window_bytes = marks[4][5:0];
        op.slot.document_end = marks[5][0];
        op.slot.unclosed_state = marks[6][0];

        op.token.valid = 1'b1;
        op.token.lookup = op.slot.lookup;
        op.token.kind = op.slot.kind;
        op.token.prefix = op.slot.prefix;
        op.token.first = op.slot.first;
        op.token.long_name = op.slot.long_name;
        op.token.xml_uri = op.slot.xml_uri;
        op.token.xmlns_uri = op.slot.xmlns_uri;
        op.token.id = result[0][9:0];
        op.token.inserted = result[1][0];
        op.token.full = result[2][0];
        op.token.pre = op.slot.pre;
        op.token.post = op.slot.post;
        op.token.errors = op.slot.errors;
        op.token.window_first = op.slot.window_first;
        op.token.window_bytes = op.slot.window_bytes;
        op.token.document_end = op.slot.document_end;
        op.token.unclosed_state = op.slot.unclosed_state;
      end else begin
        $display("FAIL unknown vector word %s", word);
        $display("BENCH FAIL");
        $finish;
      end
      ops.push_back(op);
    end
    $fclose(fd);
  endtask

  // bench random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[47:16] % range);
  endfunction

  // extractor model and checks
  phase_t  phase = PHASE_RUN;
  int      cycle = 0;
  int      errors = 0;
  int      op_index = 0;
  int      hole_percent = 10;
  int      min_delay = 1;
  int      max_delay = 2;
  int      owed[$];
  expect_t expected[$];
  int      sweep_cycles = 0;
  int      occupancy;
  int      worst_occupancy = 0;
  int      slots_sent = 0;
  int      holes_sent = 0;
  int      tokens_checked = 0;
  int      sweeps = 0;
  logic    last_was_hole = 1'b1;
  logic    seen_insert_miss;
  logic    seen_busy;
  logic    seen_sweep_busy;

  // bypass coverage
  int      hit_in_queue = 0;
  int      hit_in_written = 0;
  int      skip_for_queue = 0;
  int      skip_for_written = 0;
  int      full_with_pending = 0;
  int      hit_in_macro = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_token();
    expect_t want;
    if (insert_miss !== (token.valid && token.inserted) || insert_pulse !== insert_miss) begin
      fail($sformatf("insert_miss %b insert_pulse %b for token valid %b inserted %b",
                     insert_miss, insert_pulse, token.valid, token.inserted));
    end
    if (lookup_pulse !== (token.valid && token.lookup)) begin
      fail($sformatf("lookup_pulse %b for token valid %b lookup %b", lookup_pulse, token.valid,
                     token.lookup));
    end
    if (token.valid !== 1'b1) begin
      return;
    end
    if (expected.size() == 0) begin
      fail("token without a slot");
      return;
    end
    want = expected.pop_front();
    tokens_checked++;
    if (cycle != want.cycle + LATENCY) begin
      fail($sformatf("token of the slot at cycle %0d came after %0d cycles", want.cycle,
                     cycle - want.cycle));
    end
    if (token !== want.token) begin
      if (token.id === want.token.id && token.inserted === want.token.inserted
          && token.full === want.token.full) begin
        fail($sformatf("token %0d: %h, expected %h", tokens_checked, token, want.token));
      end else begin
        fail($sformatf("token %0d: id %03h inserted %b full %b, expected id %03h inserted %b full %b",
                       tokens_checked, token.id, token.inserted, token.full, want.token.id,
                       want.token.inserted, want.token.full));
      end
    end
  endtask

  task automatic observe();
    occupancy = $countones(dut.u_queue.valid);
    if (occupancy > worst_occupancy) begin
      worst_occupancy = occupancy;
    end
    if (dut.searched) begin
      if (|(dut.pending_valid[QUEUE_DEPTH-1:0] & dut.pending_same_name[QUEUE_DEPTH-1:0])) begin
        hit_in_queue++;
      end
      if (dut.pending_valid[QUEUE_DEPTH] && dut.pending_same_name[QUEUE_DEPTH]) begin
        hit_in_written++;
      end
      if (dut.enqueue && |(dut.pending_valid[QUEUE_DEPTH-1:0] & dut.pending_same_set[QUEUE_DEPTH-1:0])) begin
        skip_for_queue++;
      end
      if (dut.enqueue && dut.pending_valid[QUEUE_DEPTH] && dut.pending_same_set[QUEUE_DEPTH]) begin
        skip_for_written++;
      end
      if (dut.full && |(dut.pending_valid & dut.pending_same_set)) begin
        full_with_pending++;
      end
      if (|dut.stored_hit) begin
        hit_in_macro++;
      end
    end
  endtask

  function automatic int delay();
    return min_delay + int'(draw(max_delay - min_delay + 1));
  endfunction

  // One hole owed per insert_miss pulse, due a few cycles later; the oldest
  // owed hole goes out first, and random holes come on top.
  task automatic drive();
    logic  send_hole;
    slot_t next;

    if (seen_insert_miss === 1'b1) begin
      owed.push_back(cycle + delay());
    end
    next = '0;
    sweep_start = 1'b0;

    if (phase == PHASE_SWEEP) begin
      if (sweep_cycles >= 0 && seen_sweep_busy !== 1'b1) begin
        fail($sformatf("sweep_busy fell after %0d cycles", sweep_cycles));
        phase = PHASE_RUN;
      end
      sweep_cycles++;
      if (sweep_cycles == SWEEP_CYCLES) begin
        phase = PHASE_RUN;
      end
    end else if (seen_sweep_busy === 1'b1) begin
      fail("sweep_busy outside a sweep");
    end

    if (phase == PHASE_RUN) begin
      while (op_index < ops.size() && ops[op_index].code == OP_MODE) begin
        hole_percent = ops[op_index].hole_percent;
        min_delay = ops[op_index].min_delay;
        max_delay = ops[op_index].max_delay;
        op_index++;
      end
      if (op_index >= ops.size()) begin
        phase = PHASE_DRAIN;
      end else if (ops[op_index].code == OP_SWEEP) begin
        phase = PHASE_IDLE;
      end else begin
        send_hole = owed.size() > 0 && owed[0] <= cycle + 1;
        if (!send_hole && draw(100) < hole_percent) begin
          send_hole = 1'b1;
        end
        if (!send_hole) begin
          next = ops[op_index].slot;
          expected.push_back('{token: ops[op_index].token, cycle: cycle + 1});
          op_index++;
          slots_sent++;
        end
      end
    end

    if (phase == PHASE_IDLE && last_was_hole && !seen_busy && expected.size() == 0) begin
      sweep_start = 1'b1;
      phase = PHASE_SWEEP;
      sweep_cycles = -1;
      sweeps++;
      op_index++;
    end

    if (phase == PHASE_DRAIN && !seen_busy && expected.size() == 0) begin
      phase = PHASE_DONE;
    end

    if (next.valid) begin
      last_was_hole = 1'b0;
    end else begin
      last_was_hole = 1'b1;
      holes_sent++;
      if (owed.size() > 0 && owed[0] <= cycle + 1) begin
        void'(owed.pop_front());
      end
    end
    slot = next;
  endtask

  initial begin
    string path;
    int    seed;

    slot = '0;
    sweep_start = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.txt";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 64'(seed);
    end
    load(path);
    $display("loaded %0d vector lines", ops.size());

    repeat (4) @(posedge clk);
    #1;
    rst_n_sync = 1'b1;

    // We look at the device in mid-cycle and drive the slot just after the
    // rising edge, as a register would.
    while (phase != PHASE_DONE && cycle < TIMEOUT_CYCLES) begin
      @(negedge clk);
      check_token();
      observe();
      seen_insert_miss = insert_miss;
      seen_busy = busy;
      seen_sweep_busy = sweep_busy;
      @(posedge clk);
      #1;
      drive();
      cycle++;
    end

    if (phase != PHASE_DONE) begin
      fail($sformatf("timeout with %0d of %0d vector lines used", op_index, ops.size()));
    end
    if (hit_in_queue == 0 || hit_in_written == 0 || skip_for_queue == 0 || skip_for_written == 0
        || full_with_pending == 0 || hit_in_macro == 0) begin
      fail("a bypass case was never exercised");
    end
    if (worst_occupancy != QUEUE_DEPTH) begin
      fail($sformatf("worst queue occupancy %0d, the vectors should fill the queue", worst_occupancy));
    end

    $display("%0d slots, %0d holes, %0d tokens checked, %0d sweeps", slots_sent, holes_sent,
             tokens_checked, sweeps);
    $display("hits: %0d in macros, %0d in queue, %0d in the written entry", hit_in_macro,
             hit_in_queue, hit_in_written);
    $display("allocations past pending entries: %0d queued, %0d written; full with pending: %0d",
             skip_for_queue, skip_for_written, full_with_pending);
    $display("worst insert queue occupancy %0d of %0d", worst_occupancy, QUEUE_DEPTH);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
