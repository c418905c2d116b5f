// Unit bench for kx_check and kx_event
`timescale 1ps / 1ps

module check_tb;
  import kx_pkg::*;

  localparam int MAX_TOKENS = 200000;
  localparam int MAX_EVENTS = 200000;
  localparam int PIPE = 4;
  localparam logic [7:0] ENGINE_ID = 8'h5A;

  logic clk = 1'b0;
  logic rst_n_sync = 1'b0;

  always #625 clk = ~clk;

  // vectors
  logic [67:0] tokens [MAX_TOKENS];
  int          holes [MAX_TOKENS];
  logic        whole [MAX_TOKENS];
  logic [63:0] expected [MAX_EVENTS];
  int          token_total;
  int          event_total;

  // knobs
  int seed;
  int hole_percent;
  int ready_percent;
  int drop_percent;
  int idle_percent;
  bit paced;

  // device
  token_t       token;
  logic [5:0]   event_free;
  logic [3:0]   event_valid;
  logic [255:0] event_data;
  logic         back_pressure;
  logic         busy;
  logic [15:0]  err_pulse;
  logic [1:0]   doc_pulse;
  logic [2:0]   event_count;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  kx_check u_check (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .token         (token),
    .cfg_engine_id (ENGINE_ID),
    .event_free    (event_free),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .back_pressure (back_pressure),
    .busy          (busy),
    .err_pulse     (err_pulse),
    .doc_pulse     (doc_pulse)
  );

  kx_event u_event (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_free    (event_free),
    .event_count   (event_count),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // bookkeeping
  int   failures = 0;
  int   cycle = 0;
  int   issued = 0;
  int   received = 0;
  int   owed = 0;
  int   documents_expected = 0;
  int   documents_counted = 0;
  logic wait_idle = 1'b0;
  token_t pipe [PIPE];

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // extractor model: no issue in the cycle after back_pressure, then a 4-deep pipe to the input;
  // after some document ends it waits for an idle engine, so that first events show their latency
  always @(posedge clk) begin
    token_t next;
    next = '0;
    if (wait_idle) begin
      wait_idle = busy || m_axis_tvalid || event_free != 6'd32 || token.valid;
      for (int i = 0; i < PIPE; i++) begin
        wait_idle = wait_idle || pipe[i].valid;
      end
    end else if (rst_n_sync && !back_pressure && issued < token_total) begin
      if (owed > 0) begin
        owed--;
      end else if ($urandom_range(99) >= hole_percent) begin
        next = token_t'(tokens[issued]);
        owed = ($urandom_range(99) < drop_percent) ? 0 : holes[issued];
        wait_idle = next.document_end && $urandom_range(99) < idle_percent;
        issued++;
      end
    end else if (owed > 0) begin
      owed--;
    end
    token <= pipe[PIPE - 1];
    for (int i = PIPE - 1; i > 0; i--) begin
      pipe[i] <= pipe[i - 1];
    end
    pipe[0] <= next;
  end

  // sink
  always @(posedge clk) begin
    m_axis_tready <= $urandom_range(99) < ready_percent;
  end

  // port reference: the events offered to kx_event, packed as the port must pack them
  logic [63:0] offered [$];
  logic        model_valid;
  logic [63:0] model_first;
  logic [63:0] model_second;
  logic        model_pair;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      model_valid <= 1'b0;
    end else begin
      logic [63:0] pool [$];
      pool = offered;
      for (int lane = 0; lane < 4; lane++) begin
        if (event_valid[lane]) begin
          pool.push_back(event_data[64 * lane +: 64]);
        end
      end
      if (!model_valid || m_axis_tready) begin
        model_valid <= pool.size() != 0;
        if (pool.size() != 0) begin
          model_first <= pool[0];
          model_pair <= pool.size() >= 2 && pool[0][63:60] != EV_DOC_END;
          model_second <= pool.size() >= 2 ? pool[1] : 64'd0;
          if (pool.size() >= 2 && pool[0][63:60] != EV_DOC_END) begin
            void'(pool.pop_front());
          end
          void'(pool.pop_front());
        end
      end
      offered = pool;
    end
  end

  // documents ended, as the APB counter adds them
  always @(posedge clk) begin
    if (rst_n_sync) begin
      documents_counted += int'(doc_pulse);
    end
  end

  // port checks
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [127:0] last_data;
  logic [15:0]  last_keep;
  logic         last_last;

  always @(posedge clk) begin
    if (rst_n_sync) begin
      if (m_axis_tvalid !== model_valid) begin
        fail($sformatf("tvalid %b, expected %b", m_axis_tvalid, model_valid));
      end else if (m_axis_tvalid) begin
        if (m_axis_tdata[63:0] !== model_first || m_axis_tkeep !== (model_pair ? 16'hFFFF : 16'h00FF) ||
            (model_pair && m_axis_tdata[127:64] !== model_second)) begin
          fail($sformatf("beat %h keep %h, expected %h %h pair %b", m_axis_tdata, m_axis_tkeep,
                         model_second, model_first, model_pair));
        end
        if (m_axis_tlast !== ((model_pair ? model_second[63:60] : model_first[63:60]) == EV_DOC_END)) begin
          fail("tlast");
        end
      end
      if (last_valid && !last_ready && (!m_axis_tvalid || m_axis_tdata !== last_data ||
                                        m_axis_tkeep !== last_keep || m_axis_tlast !== last_last)) begin
        fail("beat changed before its handshake");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (m_axis_tkeep[8 * lane]) begin
            if (received >= event_total) begin
              fail($sformatf("extra event %h", m_axis_tdata[64 * lane +: 64]));
            end else if (m_axis_tdata[64 * lane +: 64] !== expected[received]) begin
              fail($sformatf("event %0d is %h, expected %h", received, m_axis_tdata[64 * lane +: 64],
                             expected[received]));
            end
            received++;
          end
        end
      end
      if (token.valid && u_check.u_queue.count == 4'd8 && !u_check.head_pop) begin
        fail("token queue overflow");
      end
      if (32'(u_event.count) + 32'($countones(event_valid)) > 32) begin
        fail("event FIFO overflow");
      end
      // The paced vectors' restores fit in their holes, so the checker keeps pace with them.
      if (paced && u_check.queue_count > 4'd1) begin
        fail($sformatf("%0d tokens queued on paced vectors after %0d issued", u_check.queue_count, issued));
      end
    end
    last_valid <= m_axis_tvalid;
    last_ready <= m_axis_tready;
    last_data <= m_axis_tdata;
    last_keep <= m_axis_tkeep;
    last_last <= m_axis_tlast;
  end

  // latency of a token that meets an idle engine
  int   arrival = -1;
  token_t arrived;
  int   latency_checked = 0;
  logic was_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n_sync) begin
      if (m_axis_tvalid && !was_valid && arrival >= 0) begin
        if (cycle - arrival != 3) begin
          fail($sformatf("first event %0d cycles after token %h, expected 3", cycle - arrival, arrived));
        end
        latency_checked++;
      end
      if (token.valid) begin
        // a token split in two may send only from its second part, and a declaration takes a
        // cycle more while the bindings or the log are full
        arrival = (!busy && !m_axis_tvalid && event_free == 6'd32 && u_check.u_scope.room_both &&
                   !u_check.u_front.first_part) ? cycle : -1;
        arrived = token;
      end else if (cycle - arrival > 3) begin
        arrival = -1;
      end
    end
    was_valid <= m_axis_tvalid;
    cycle++;
  end

  // tokens that must be taken whole
  // The queue hands the first stage every token in the order of the file, so the head is
  // the token after the ones popped. A leading end tag may run alone only when its element
  // declared, and the operation's token is the one popped last.
  int popped = 0;

  always @(posedge clk) begin
    if (rst_n_sync) begin
      if (u_check.u_front.take && u_check.u_front.first_part && whole[popped]) begin
        fail($sformatf("token %0d %h split in two", popped, tokens[popped]));
      end
      if (u_check.lead_go && u_check.lead_first && !u_check.top[28] && popped > 0 && whole[popped - 1]) begin
        fail($sformatf("token %0d %h ran its leading end tag alone", popped - 1, tokens[popped - 1]));
      end
      popped += int'(u_check.head_pop);
    end
  end

  // coverage of the paths that only some inputs reach
  localparam int COVER = 34;
  localparam string COVER_NAMES [COVER] = '{"declaration", "log write", "restore", "restore stall", "re-send",
                                           "refresh", "value and close", "refill pop", "credit stall",
                                           "back pressure", "queue full", "two events", "document end",
                                           "checked declaration", "pair push push", "pair push pop",
                                           "pair empty push", "pair empty pop", "pair push empty",
                                           "second attribute", "three events", "four events", "owed error",
                                           "declaration and close", "pair near full", "owed after four",
                                           "leading end tag", "leading end alone", "leading text",
                                           "two end tags", "third level fetch", "three prefixes",
                                           "document end pair", "owed document end"};
  // covers that need a slow sink, a rare stall or a queued token, checked by run.sh over all runs
  localparam int SLOW_COVER [5] = '{8, 10, 24, 32, 33};
  int   covered [COVER];
  logic [15:0] classes = '0;

  initial begin
    for (int i = 0; i < COVER; i++) begin
      covered[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n_sync) begin
      covered[0] += int'(u_check.accept);
      covered[1] += int'(u_check.u_scope.write_pending);
      covered[2] += int'(u_check.u_scope.restore_data);
      covered[3] += int'(u_check.op_valid && u_check.restore_busy);
      covered[4] += int'(u_check.resend_go);
      covered[5] += int'(u_check.refresh_go);
      covered[6] += int'(u_check.v_go && u_check.c_go);
      covered[7] += int'(u_check.u_stack.second_pending && u_check.c_go && u_check.op_c_pop);
      covered[8] += int'(u_check.op_valid && !u_check.credit_ok);
      covered[9] += int'(back_pressure);
      covered[10] += int'(u_check.queue_count == 4'd8);
      covered[11] += int'($countones(event_valid) >= 2);
      covered[12] += int'(doc_pulse);
      covered[13] += int'(u_check.decl_check);
      covered[14] += int'(u_check.c_go && u_check.op_l_push && u_check.op_c_push);
      covered[15] += int'(u_check.c_go && u_check.op_l_push == 1'b0 && u_check.op_l && !u_check.op_l_empty &&
                          u_check.op_c_kind == CLOSE_END);
      covered[16] += int'(u_check.c_go && u_check.op_l && u_check.op_l_empty && u_check.op_c_push);
      covered[17] += int'(u_check.c_go && u_check.op_l && u_check.op_l_empty && u_check.op_c_pop);
      covered[18] += int'(u_check.c_go && u_check.op_l_push && u_check.op_c_kind == CLOSE_EMPTY);
      covered[19] += int'(u_check.go && u_check.place_y);
      covered[20] += int'($countones(event_valid) == 3);
      covered[21] += int'(event_valid == 4'b1111);
      covered[22] += int'(u_check.owed);
      covered[23] += int'(u_check.go && u_check.decl_close);
      covered[24] += int'(u_check.go && (u_check.op_l || u_check.op_y) && event_free <= 6'd8);
      covered[25] += int'(u_check.go && u_check.owe && u_check.op_four);
      covered[26] += int'(u_check.c_go && u_check.op_l && u_check.op_l_end);
      covered[27] += int'(u_check.lead_go && u_check.lead_first);
      covered[28] += int'(u_check.go && u_check.place_lt);
      covered[29] += int'(u_check.c_go && u_check.lead_go && u_check.op_two);
      covered[30] += int'(u_check.u_stack.fetch);
      covered[31] += int'(u_check.lead_go && u_check.op_v && u_check.op_v_r && u_check.op_l_hp &&
                          u_check.op_l_prefix != u_check.op_v_prefix);
      covered[32] += int'(u_check.c_go && u_check.op_l && u_check.op_doc_end);
      covered[33] += int'(u_check.end_owed);
      classes <= classes | err_pulse;
    end
  end

  // run
  initial begin
    string tokens_path;
    string events_path;
    int    file;
    int    count;
    logic [67:0] bits;
    int    owed_holes;
    int    whole_flag;
    logic [63:0] event_bits;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("holes=%d", hole_percent)) hole_percent = 10;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("drop=%d", drop_percent)) drop_percent = 0;
    if (!$value$plusargs("idle=%d", idle_percent)) idle_percent = 10;
    paced = $test$plusargs("paced");
    if (!$value$plusargs("tokens=%s", tokens_path)) tokens_path = "vectors.tokens";
    if (!$value$plusargs("events=%s", events_path)) events_path = "vectors.events";
    void'($urandom(seed));

    token_total = 0;
    file = $fopen(tokens_path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", tokens_path);
      $display("BENCH FAIL");
      $finish;
    end
    while (token_total < MAX_TOKENS && $fscanf(file, "%h %h %d\n", bits, owed_holes, whole_flag) == 3) begin
      tokens[token_total] = bits;
      holes[token_total] = owed_holes;
      whole[token_total] = whole_flag != 0;
      token_total++;
    end
    $fclose(file);

    event_total = 0;
    file = $fopen(events_path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", events_path);
      $display("BENCH FAIL");
      $finish;
    end
    while (event_total < MAX_EVENTS && $fscanf(file, "%h\n", event_bits) == 1) begin
      expected[event_total] = event_bits;
      documents_expected += int'(event_bits[63:60] == EV_DOC_END);
      event_total++;
    end
    $fclose(file);

    if (token_total == 0 || event_total == 0) begin
      $display("FAIL no vectors");
      $display("BENCH FAIL");
      $finish;
    end

    token = '0;
    for (int i = 0; i < PIPE; i++) begin
      pipe[i] = '0;
    end
    repeat (4) @(posedge clk);
    rst_n_sync <= 1'b1;

    count = 0;
    while (count < 200 && failures == 0) begin
      @(posedge clk);
      if (issued == token_total && received == event_total && !busy && !m_axis_tvalid) begin
        count++;
      end else begin
        count = 0;
      end
      if (cycle > 40 * token_total + 10000) begin
        fail($sformatf("timeout with %0d of %0d tokens issued and %0d of %0d events received",
                       issued, token_total, received, event_total));
      end
    end

    $display("%0d tokens, %0d events, %0d cycles, %0d latencies checked, seed %0d holes %0d ready %0d drop %0d idle %0d%s",
             token_total, received, cycle, latency_checked, seed, hole_percent, ready_percent, drop_percent, idle_percent,
             paced ? " paced" : "");
    // The paced run's few documents reach only the restore paths, so only the full runs are
    // held to the covers, the error classes and a latency sample.
    for (int i = 0; i < COVER; i++) begin
      $display("cover %-16s %0d", COVER_NAMES[i], covered[i]);
      if (covered[i] == 0 && !(i inside {SLOW_COVER}) && !paced) begin
        fail($sformatf("%s never seen", COVER_NAMES[i]));
      end
    end
    $display("error classes seen %h", classes);
    if (documents_counted != documents_expected) begin
      fail($sformatf("doc_pulse counted %0d documents, the events end %0d", documents_counted, documents_expected));
    end
    if (classes[13:0] != 14'h3FFF && !paced) begin
      fail("an error class never seen");
    end
    if (failures == 0 && received == event_total && (latency_checked > 0 || paced)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
