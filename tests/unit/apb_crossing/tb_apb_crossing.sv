// Unit bench for the held data of both kx_apb crossings under resets
`timescale 1ps / 1ps

module tb_apb_crossing;

  localparam logic [11:0] OFFSET_CONFIG    = 12'h004;
  localparam logic [11:0] OFFSET_STATUS    = 12'h00C;
  localparam logic [11:0] OFFSET_DOCUMENTS = 12'h018;

  localparam int CLK_HALF = 625;
  localparam int PCLK_HALF = 5000;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic rst_n_sync;
  logic presetn_sync;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3100;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  kx_reset_sync u_clk_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (1'b0),
    .rst_n_sync  (rst_n_sync)
  );

  kx_reset_sync u_pclk_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (1'b0),
    .rst_n_sync  (presetn_sync)
  );

  // device
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic [15:0] err_pulse = '0;
  logic [1:0]  doc_pulse = 2'd0;
  logic [2:0]  event_count = '0;
  logic        lookup_pulse = 1'b0;
  logic        insert_pulse = 1'b0;
  logic [7:0]  cfg_engine_id;
  logic        flush_request;

  kx_apb dut (
    .pclk          (pclk),
    .presetn_sync  (presetn_sync),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .err_pulse     (err_pulse),
    .doc_pulse     (doc_pulse),
    .event_count   (event_count),
    .lookup_pulse  (lookup_pulse),
    .insert_pulse  (insert_pulse),
    .flush_pending (1'b0),
    .sweep_busy    (1'b0),
    .cfg_engine_id (cfg_engine_id),
    .flush_request (flush_request)
  );

  int failures = 0;
  int copies = 0;
  int takes = 0;
  int late_clears = 0;
  int late_loads = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 50) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // core traffic, so that every held counter is far from zero
  bit counting = 1'b0;

  always @(posedge clk) begin
    doc_pulse <= {1'b0, counting};
    event_count <= counting ? 3'd2 : 3'd0;
    lookup_pulse <= counting;
    insert_pulse <= counting;
    err_pulse <= counting ? 16'h0004 : 16'h0000;
  end

  // Change times of the data of each crossing, newest first. A copy must take data that
  // has been stable since two edges of its own clock before it, which is what the
  // two-stage synchronizer of the toggle allows for. Held registers loaded inside that
  // window mean that the copy went on the acknowledge of an earlier request.
  localparam int KEPT = 4;

  wire [146:0] held_word = {dut.held_errors, dut.held_documents, dut.held_events, dut.held_lookups,
                            dut.held_inserts, dut.held_flush_busy, dut.held_sweep_busy, dut.held_done_seq};
  wire [9:0]   request_word = {dut.request_engine_id, dut.request_flush_seq, dut.request_resync};

  time held_changes [KEPT];
  bit  held_cleared [KEPT];
  time request_changes [KEPT];

  initial begin
    for (int i = 0; i < KEPT; i++) begin
      held_changes[i] = 0;
      held_cleared[i] = 1'b0;
      request_changes[i] = 0;
    end
  end

  always @(held_word) begin
    for (int i = KEPT - 1; i > 0; i--) begin
      held_changes[i] = held_changes[i - 1];
      held_cleared[i] = held_cleared[i - 1];
    end
    held_changes[0] = $time;
    held_cleared[0] = !rst_n_sync;
  end

  always @(request_word) begin
    for (int i = KEPT - 1; i > 0; i--) begin
      request_changes[i] = request_changes[i - 1];
    end
    request_changes[0] = $time;
  end

  // pclk side: every request after the first since presetn copies the held registers at
  // the edge that sends it
  time  pclk_edges [3] = '{0, 0, 0};
  logic presetn_at_edge = 1'b0;
  logic request_before = 1'b0;
  bit   requesting = 1'b0;

  always @(posedge pclk) begin
    pclk_edges[2] = pclk_edges[1];
    pclk_edges[1] = pclk_edges[0];
    pclk_edges[0] = $time;
    presetn_at_edge = presetn_sync;
  end

  always @(negedge pclk) begin
    if (dut.request_toggle !== request_before) begin
      if (presetn_at_edge && requesting) begin
        copies++;
        for (int i = 0; i < KEPT; i++) begin
          if (held_changes[i] > pclk_edges[2] && held_changes[i] <= pclk_edges[0]) begin
            if (held_cleared[i]) begin
              late_clears++;
            end else begin
              late_loads++;
            end
            fail($sformatf("held registers %s %0d ps before the pclk edge that copied them",
                           held_cleared[i] ? "cleared by a core reset" : "loaded for a later request",
                           pclk_edges[0] - held_changes[i]));
          end
        end
      end
      requesting = presetn_at_edge;
    end
    if (!presetn_sync) begin
      requesting = 1'b0;
    end
    request_before = dut.request_toggle;
  end

  // clk side: the edge that answers a request takes the request word
  time  clk_edges [3] = '{0, 0, 0};
  logic rst_n_at_edge = 1'b0;
  logic ack_before = 1'b0;

  always @(posedge clk) begin
    clk_edges[2] = clk_edges[1];
    clk_edges[1] = clk_edges[0];
    clk_edges[0] = $time;
    rst_n_at_edge = rst_n_sync;
  end

  always @(negedge clk) begin
    if (dut.ack_toggle !== ack_before && rst_n_at_edge) begin
      takes++;
      for (int i = 0; i < KEPT; i++) begin
        if (request_changes[i] > clk_edges[2] && request_changes[i] <= clk_edges[0]) begin
          fail($sformatf("request word changed %0d ps before the clk edge that took it",
                         clk_edges[0] - request_changes[i]));
        end
      end
    end
    ack_before = dut.ack_toggle;
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write_data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      #1;
    end
    read_data = apb_prdata;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_link(input string what);
    logic [31:0] status;
    for (int tries = 0; tries < 40; tries++) begin
      apb_access(1'b0, OFFSET_STATUS, '0, status);
      if (status[2]) begin
        return;
      end
    end
    fail($sformatf("LINK_UP still 0 after %s", what));
  endtask

  // a request answered and not yet copied, or one sent and not yet answered
  task automatic wait_phase(input bit answered);
    for (int waited = 0; waited < 400; waited++) begin
      if (answered ? (dut.request_toggle == dut.ack_toggle && dut.u_registers.ack_seen != dut.request_toggle) :
                     (dut.request_toggle != dut.ack_toggle)) begin
        return;
      end
      @(clk);
    end
    fail($sformatf("the handshake never showed a request %s", answered ? "answered and not yet copied" :
                   "waiting for its answer"));
  endtask

  initial begin
    logic [31:0] data;

    // power up
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #20000;
    rst_n = 1'b1;
    #25000;
    presetn = 1'b1;
    wait_link("power-up");
    counting = 1'b1;
    repeat (800) @(posedge clk);
    apb_access(1'b0, OFFSET_DOCUMENTS, '0, data);
    if (data < 32'd700) begin
      fail($sformatf("DOCUMENTS reads %0d before the resets", data));
    end

    // Core resets from the answer of a request to 3 pclk cycles after it. An APB reset
    // first restarts the handshake from idle, so that every step starts from one request
    // in flight.
    for (int step = 0; step < 60; step++) begin
      presetn = 1'b0;
      #(8 * PCLK_HALF);
      presetn = 1'b1;
      wait_link($sformatf("the APB reset before core reset %0d", step));
      wait_phase(1'b1);
      #(step * 500);
      rst_n = 1'b0;
      #(8 * CLK_HALF);
      rst_n = 1'b1;
      wait_link($sformatf("core reset %0d", step));
      repeat (40) @(posedge clk);
    end

    // APB resets while a request waits for its answer, and while the answer crosses back
    for (int step = 0; step < 40; step++) begin
      apb_access(1'b1, OFFSET_CONFIG, 32'(8'hA5 ^ 8'(step)), data);
      wait_phase(step % 2 == 1);
      #(step * 250);
      presetn = 1'b0;
      #(8 * PCLK_HALF);
      presetn = 1'b1;
      wait_link($sformatf("APB reset %0d", step));
    end

    // both at once
    for (int step = 0; step < 12; step++) begin
      apb_access(1'b1, OFFSET_CONFIG, 32'(8'h3C ^ 8'(step)), data);
      wait_phase(step % 2 == 1);
      #(step * 830);
      rst_n = 1'b0;
      presetn = 1'b0;
      #(8 * PCLK_HALF);
      rst_n = 1'b1;
      presetn = 1'b1;
      wait_link($sformatf("both resets %0d", step));
    end

    $display("%0d copies and %0d takes checked, %0d failures", copies, takes, failures);
    $display("held registers changed within two pclk edges of a copy: %0d by a core reset's clear, %0d by a load",
             late_clears, late_loads);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    fail("timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
