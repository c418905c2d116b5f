// Unit bench for kx_apb
`timescale 1ps / 1ps

module tb_kx_apb;

  localparam logic [11:0] OFFSET_ID         = 12'h000;
  localparam logic [11:0] OFFSET_CONFIG     = 12'h004;
  localparam logic [11:0] OFFSET_COMMAND    = 12'h008;
  localparam logic [11:0] OFFSET_STATUS     = 12'h00C;
  localparam logic [11:0] OFFSET_ERROR      = 12'h010;
  localparam logic [11:0] OFFSET_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] OFFSET_DOCUMENTS  = 12'h018;
  localparam logic [11:0] OFFSET_EVENTS     = 12'h01C;
  localparam logic [11:0] OFFSET_LOOKUPS    = 12'h020;
  localparam logic [11:0] OFFSET_INSERTS    = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4B58_0100;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic rst_n_sync;
  logic presetn_sync;

  always #625 clk = ~clk;

  int pclk_half = 5000;

  initial begin
    #3100;
    forever #(pclk_half) pclk = ~pclk;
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
  logic        flush_pending = 1'b0;
  logic        sweep_busy = 1'b0;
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
    .flush_pending (flush_pending),
    .sweep_busy    (sweep_busy),
    .cfg_engine_id (cfg_engine_id),
    .flush_request (flush_request)
  );

  // A second device on the same inputs, whose resets can be made to arrive a
  // little later. It takes the other outcome of a reset that lands next to an
  // edge, as some flops of a real register would.
  bit   shadow_rst_n_late = 1'b0;
  bit   shadow_presetn_late = 1'b0;
  logic shadow_rst_n_sync;
  logic shadow_presetn_sync;

  kx_reset_sync u_shadow_clk_reset (
    .clk         (clk),
    .rst_n_async (rst_n | shadow_rst_n_late),
    .test_mode   (1'b0),
    .rst_n_sync  (shadow_rst_n_sync)
  );

  kx_reset_sync u_shadow_pclk_reset (
    .clk         (pclk),
    .rst_n_async (presetn | shadow_presetn_late),
    .test_mode   (1'b0),
    .rst_n_sync  (shadow_presetn_sync)
  );

  kx_apb shadow (
    .pclk          (pclk),
    .presetn_sync  (shadow_presetn_sync),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           (),
    .clk           (clk),
    .rst_n_sync    (shadow_rst_n_sync),
    .err_pulse     (err_pulse),
    .doc_pulse     (doc_pulse),
    .event_count   (event_count),
    .lookup_pulse  (lookup_pulse),
    .insert_pulse  (insert_pulse),
    .flush_pending (flush_pending),
    .sweep_busy    (sweep_busy),
    .cfg_engine_id (),
    .flush_request ()
  );

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  // core side stimulus
  bit          stimulus_on = 1'b0;
  bit [15:0]   error_mask = 16'hFFFF;
  bit [15:0]   single_error = '0;
  bit [15:0]   expected_errors = '0;
  int unsigned expected_documents = 0;
  int unsigned expected_events = 0;
  int unsigned expected_lookups = 0;
  int unsigned expected_inserts = 0;

  always @(posedge clk) begin : stimulus
    logic [15:0] errors_now;
    logic [1:0]  document_now;
    logic [2:0]  events_now;
    logic        lookup_now;
    logic        insert_now;
    errors_now = '0;
    document_now = 2'd0;
    events_now = '0;
    lookup_now = 1'b0;
    insert_now = 1'b0;
    if (stimulus_on) begin
      if ($urandom_range(0, 15) == 0) begin
        errors_now = 16'(1) << $urandom_range(0, 15);
        errors_now = errors_now & error_mask;
      end
      // an owed DOC_END and the next document's own can end two documents in one cycle
      document_now = 2'($urandom_range(0, 3) == 0) + 2'($urandom_range(0, 15) == 0);
      events_now = 3'($urandom_range(0, 4));
      lookup_now = ($urandom_range(0, 1) == 1);
      insert_now = ($urandom_range(0, 4) == 0);
    end
    errors_now = errors_now | single_error;
    err_pulse <= errors_now;
    doc_pulse <= document_now;
    event_count <= events_now;
    lookup_pulse <= lookup_now;
    insert_pulse <= insert_now;
    expected_errors |= errors_now;
    expected_documents += 32'(document_now);
    expected_events += 32'(events_now);
    expected_lookups += lookup_now;
    expected_inserts += insert_now;
  end

  // core flush model: pending from the cycle after the request
  int flush_length = 40;
  int flush_timer = 0;
  int flush_requests = 0;
  logic flush_request_last = 1'b0;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      flush_pending <= 1'b0;
      flush_timer = 0;
    end else if (flush_request) begin
      flush_pending <= 1'b1;
      flush_timer = flush_length;
    end else if (flush_timer > 0) begin
      flush_timer--;
      if (flush_timer == 0) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (flush_request === 1'b1) begin
      flush_requests++;
      if (flush_request_last) begin
        fail("flush_request longer than one cycle");
      end
    end
    flush_request_last = (flush_request === 1'b1);
  end

  // cfg_engine_id only takes written values
  bit   config_written [256];
  logic [7:0] cfg_engine_id_last = '0;

  initial begin
    for (int value = 0; value < 256; value++) begin
      config_written[value] = 1'b0;
    end
    config_written[0] = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n_sync === 1'b1) begin
      if ($isunknown(cfg_engine_id) || $isunknown(flush_request)) begin
        fail("unknown clk output");
      end else if (cfg_engine_id != cfg_engine_id_last && !config_written[cfg_engine_id]) begin
        fail($sformatf("cfg_engine_id took unwritten value %02x", cfg_engine_id));
      end
    end
    cfg_engine_id_last = cfg_engine_id;
  end

  // The held snapshot changes only where the acknowledge toggles, and never
  // within a core period (the crossing's delay bound) before the pclk side
  // copies it.
  localparam time CROSSING_PS = 1250;

  function automatic logic [146:0] held_of_dut();
    return {dut.held_errors, dut.held_documents, dut.held_events, dut.held_lookups, dut.held_inserts,
            dut.held_flush_busy, dut.held_sweep_busy, dut.held_done_seq};
  endfunction

  function automatic logic [146:0] held_of_shadow();
    return {shadow.held_errors, shadow.held_documents, shadow.held_events, shadow.held_lookups,
            shadow.held_inserts, shadow.held_flush_busy, shadow.held_sweep_busy, shadow.held_done_seq};
  endfunction

  time held_changed_at = 0;
  time copied_at = 0;

  always @(dut.held_errors or dut.held_documents or dut.held_events or dut.held_lookups or
           dut.held_inserts or dut.held_flush_busy or dut.held_sweep_busy or dut.held_done_seq) begin
    held_changed_at = $time;
    if (copied_at == $time && $time > 0) begin
      fail("held snapshot changed at the pclk edge that copies it");
    end
  end

  always @(posedge pclk) begin
    if (dut.u_registers.copy_snapshot === 1'b1) begin
      copied_at = $time;
      if ($time - held_changed_at < CROSSING_PS) begin
        fail($sformatf("held snapshot copied %0d ps after it changed", $time - held_changed_at));
      end
    end
  end

  logic [146:0] held_before;
  logic         ack_before;

  always @(posedge clk) begin
    held_before = held_of_dut();
    ack_before = dut.ack_toggle;
    #1;
    if (held_of_dut() !== held_before && dut.ack_toggle === ack_before && !$isunknown(held_before)) begin
      fail("held snapshot changed without an acknowledge");
    end
  end

  // pready rises one cycle after presetn_sync and falls with it
  logic presetn_at_edge = 1'b0;

  always @(posedge pclk) begin
    presetn_at_edge <= presetn_sync;
  end

  always @(negedge pclk) begin
    if (apb_pready !== (presetn_at_edge & presetn_sync)) begin
      fail($sformatf("pready %b after an edge with presetn_sync %b, now %b", apb_pready, presetn_at_edge,
                     presetn_sync));
    end
    if (presetn_sync === 1'b1) begin
      if ($isunknown(irq) || $isunknown(apb_pready)) begin
        fail("unknown pclk output");
      end
      if (!apb_psel && apb_pslverr !== 1'b0) begin
        fail("pslverr outside a transfer");
      end
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic slave_error);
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
    slave_error = apb_pslverr;
    if ($isunknown(read_data) || $isunknown(slave_error)) begin
      fail($sformatf("unknown response at %03x", address));
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] unused_data;
    logic        slave_error;
    if (address[11:2] == OFFSET_CONFIG[11:2]) begin
      config_written[data[7:0]] = 1'b1;
    end
    apb_access(1'b1, address, data, unused_data, slave_error);
    if (slave_error !== expect_error) begin
      fail($sformatf("write %03x: pslverr %b", address, slave_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic expect_error = 1'b0);
    logic slave_error;
    apb_access(1'b0, address, '0, data, slave_error);
    if (slave_error !== expect_error) begin
      fail($sformatf("read %03x: pslverr %b", address, slave_error));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input logic expect_error = 1'b0);
    logic [31:0] data;
    apb_read(address, data, expect_error);
    if (data !== expected) begin
      fail($sformatf("%s: read %08x, expected %08x", what, data, expected));
    end
  endtask

  // waits
  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] data;
    int          tries;
    tries = 0;
    apb_read(OFFSET_STATUS, data);
    while (data[bit_index] !== value && tries < limit) begin
      apb_read(OFFSET_STATUS, data);
      tries++;
    end
    if (data[bit_index] !== value) begin
      fail($sformatf("%s: STATUS[%0d] stuck at %b", what, bit_index, data[bit_index]));
    end
  endtask

  task automatic wait_cfg_engine_id(input logic [7:0] value, input string what);
    int cycles;
    cycles = 0;
    while (cfg_engine_id !== value && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    if (cfg_engine_id !== value) begin
      fail($sformatf("%s: cfg_engine_id %02x, expected %02x", what, cfg_engine_id, value));
    end
  endtask

  task automatic quiesce();
    stimulus_on = 1'b0;
    repeat (4) @(posedge clk);
    pclk_cycles(12);
  endtask

  task automatic check_counters(input string what);
    expect_read(OFFSET_DOCUMENTS, expected_documents, {what, " DOCUMENTS"});
    expect_read(OFFSET_EVENTS, expected_events, {what, " EVENTS"});
    expect_read(OFFSET_LOOKUPS, expected_lookups, {what, " LOOKUPS"});
    expect_read(OFFSET_INSERTS, expected_inserts, {what, " INSERTS"});
  endtask

  task automatic clear_clk_expectations();
    expected_documents = 0;
    expected_events = 0;
    expected_lookups = 0;
    expected_inserts = 0;
  endtask

  // mid-handshake points
  task automatic wait_phase(input int phase);
    if (phase == 0) begin
      wait (dut.request_toggle != dut.ack_toggle);
    end else begin
      wait (dut.request_toggle == dut.ack_toggle && dut.u_registers.ack_seen != dut.request_toggle);
    end
  endtask

  // resets
  task automatic pclk_reset(input int phase, input int offset, input int length);
    logic [7:0]  engine_before;
    logic [31:0] data;
    int          requests_before;
    requests_before = flush_requests;
    wait_phase(phase);
    #(offset);
    presetn = 1'b0;
    engine_before = cfg_engine_id;
    #(length);
    if (cfg_engine_id !== engine_before) begin
      fail("cfg_engine_id moved during presetn");
    end
    fork
      begin
        // this access waits out the reset and completes right after it
        apb_read(OFFSET_STATUS, data);
      end
      begin
        #(3000);
        presetn = 1'b1;
      end
    join
    if (data !== 32'h0) begin
      fail($sformatf("STATUS right after presetn %08x", data));
    end
    expect_read(OFFSET_CONFIG, 32'h0, "CONFIG after presetn");
    expect_read(OFFSET_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after presetn");
    wait_status(2, 1'b1, 20, "link after presetn");
    wait_cfg_engine_id(8'h00, "engine after presetn");
    if (flush_requests != requests_before) begin
      fail("flush_request during presetn");
    end
  endtask

  task automatic clk_reset(input int phase, input int offset, input int length);
    logic [31:0] data;
    wait_phase(phase);
    #(offset);
    rst_n = 1'b0;
    clear_clk_expectations();
    #(length);
    if (length > 400000) begin
      wait_status(2, 1'b0, 20, "link during rst_n");
    end
    rst_n = 1'b1;
    @(posedge rst_n_sync);
    apb_read(OFFSET_ID, data);
    if (data !== ID_VALUE) begin
      fail("ID right after rst_n");
    end
    wait_status(2, 1'b1, 20, "link after rst_n");
  endtask

  // sequence
  initial begin
    logic [31:0] data;
    int          requests_before;
    logic [7:0]  engine;

    // power up
    #(1);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(20000);
    rst_n = 1'b1;
    #(25000);
    presetn = 1'b1;

    // reset values
    wait (presetn_sync === 1'b1);
    expect_read(OFFSET_STATUS, 32'h0, "STATUS in the first cycle");
    expect_read(OFFSET_ID, ID_VALUE, "ID");
    expect_read(OFFSET_CONFIG, 32'h0, "CONFIG reset");
    expect_read(OFFSET_COMMAND, 32'h0, "COMMAND reads 0");
    expect_read(OFFSET_ERROR, 32'h0, "ERROR reset");
    expect_read(OFFSET_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    wait_status(2, 1'b1, 20, "first link");
    expect_read(OFFSET_STATUS, 32'h4, "STATUS idle");
    check_counters("reset");
    if (irq !== 1'b0) begin
      fail("irq after reset");
    end

    // decode
    expect_read(12'h028, 32'h0, "hole 028", 1'b1);
    expect_read(12'h02C, 32'h0, "hole 02C", 1'b1);
    expect_read(12'h400, 32'h0, "hole 400", 1'b1);
    expect_read(12'hFFC, 32'h0, "hole FFC", 1'b1);
    expect_read(12'h003, ID_VALUE, "ID at 003");
    apb_write(12'h404, 32'h0000_00AA, 1'b1);
    apb_write(12'h028, 32'hFFFF_FFFF, 1'b1);
    expect_read(OFFSET_CONFIG, 32'h0, "CONFIG after write to a hole");
    apb_write(OFFSET_ID, 32'h1234_5678);
    apb_write(OFFSET_STATUS, 32'hFFFF_FFFF);
    apb_write(OFFSET_DOCUMENTS, 32'hFFFF_FFFF);
    expect_read(OFFSET_ID, ID_VALUE, "ID is read only");
    expect_read(OFFSET_STATUS, 32'h4, "STATUS is read only");
    expect_read(OFFSET_DOCUMENTS, 32'h0, "DOCUMENTS is read only");

    // CONFIG and IRQ_ENABLE
    apb_write(OFFSET_CONFIG, 32'hFFFF_FF5A);
    expect_read(OFFSET_CONFIG, 32'h0000_005A, "CONFIG width");
    wait_cfg_engine_id(8'h5A, "CONFIG to clk");
    apb_write(12'h007, 32'h0000_00C3);
    expect_read(OFFSET_CONFIG, 32'h0000_00C3, "CONFIG at 007");
    wait_cfg_engine_id(8'hC3, "CONFIG at 007 to clk");
    apb_write(OFFSET_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(OFFSET_IRQ_ENABLE, 32'h0000_FFFF, "IRQ_ENABLE width");
    apb_write(OFFSET_IRQ_ENABLE, 32'h0);

    // counters and errors
    stimulus_on = 1'b1;
    pclk_cycles(300);
    quiesce();
    check_counters("counting");
    expect_read(OFFSET_ERROR, {16'h0, expected_errors}, "ERROR sticky");
    if (irq !== 1'b0) begin
      fail("irq while disabled");
    end

    // W1C
    apb_write(OFFSET_ERROR, 32'hFFFF_0F0F);
    expected_errors &= 16'hF0F0;
    expect_read(OFFSET_ERROR, {16'h0, expected_errors}, "ERROR W1C");
    apb_write(OFFSET_ERROR, 32'hFFFF_FFFF);
    expected_errors = '0;
    expect_read(OFFSET_ERROR, 32'h0, "ERROR cleared");

    // irq
    apb_write(OFFSET_IRQ_ENABLE, 32'h0000_0010);
    error_mask = 16'h0004;
    stimulus_on = 1'b1;
    wait (err_pulse[2]);
    quiesce();
    expect_read(OFFSET_ERROR, 32'h0000_0004, "ERROR bit 2");
    if (irq !== 1'b0) begin
      fail("irq from a disabled class");
    end
    error_mask = 16'h0010;
    stimulus_on = 1'b1;
    wait (err_pulse[4]);
    quiesce();
    if (irq !== 1'b1) begin
      fail("no irq from an enabled class");
    end
    apb_write(OFFSET_ERROR, 32'h0000_0010);
    pclk_cycles(2);
    if (irq !== 1'b0) begin
      fail("irq after W1C");
    end
    expect_read(OFFSET_ERROR, 32'h0000_0004, "ERROR after W1C of bit 4");
    apb_write(OFFSET_ERROR, 32'h0000_0004);
    apb_write(OFFSET_IRQ_ENABLE, 32'h0);
    expected_errors = '0;
    error_mask = 16'hFFFF;
    check_counters("after irq");

    // a single error at every clk phase of the handshake
    for (int offset = 0; offset < 32; offset++) begin
      @(posedge pclk);
      repeat (offset) @(posedge clk);
      #1;
      single_error = 16'(1) << (offset % 16);
      @(posedge clk);
      #1;
      single_error = '0;
      quiesce();
      expect_read(OFFSET_ERROR, 32'(1) << (offset % 16), $sformatf("single error at clk phase %0d", offset));
      apb_write(OFFSET_ERROR, 32'hFFFF);
    end
    expected_errors = '0;

    // flush round trip
    requests_before = flush_requests;
    flush_length = 60;
    sweep_busy = 1'b1;
    apb_write(OFFSET_COMMAND, 32'h0);
    pclk_cycles(12);
    if (flush_requests != requests_before) begin
      fail("flush from COMMAND = 0");
    end
    expect_read(OFFSET_STATUS, 32'h6, "STATUS with sweep busy");
    apb_write(OFFSET_COMMAND, 32'h1);
    expect_read(OFFSET_STATUS, 32'h7, "STATUS flush pending");
    wait_status(0, 1'b0, 40, "flush done");
    if (flush_requests != requests_before + 1) begin
      fail($sformatf("%0d flush requests, expected 1", flush_requests - requests_before));
    end
    sweep_busy = 1'b0;
    pclk_cycles(12);
    expect_read(OFFSET_STATUS, 32'h4, "STATUS idle after flush");

    // a second flush while the core still runs the first
    requests_before = flush_requests;
    flush_length = 400;
    apb_write(OFFSET_COMMAND, 32'h1);
    wait (flush_pending);
    apb_write(OFFSET_COMMAND, 32'h1);
    while (flush_requests == requests_before + 1) begin
      @(posedge clk);
    end
    while (flush_pending) begin
      apb_read(OFFSET_STATUS, data);
      if (flush_pending && data[0] !== 1'b1) begin
        fail("FLUSH_PENDING cleared during the second flush");
      end
    end
    wait_status(0, 1'b0, 40, "second flush done");
    if (flush_requests != requests_before + 2) begin
      fail($sformatf("%0d flush requests for two separate writes", flush_requests - requests_before));
    end
    flush_length = 60;

    // back to back flushes
    requests_before = flush_requests;
    apb_write(OFFSET_COMMAND, 32'h1);
    apb_write(OFFSET_COMMAND, 32'h1);
    apb_write(OFFSET_COMMAND, 32'h1);
    wait_status(0, 1'b0, 60, "back to back flushes done");
    if (flush_requests - requests_before < 1 || flush_requests - requests_before > 3) begin
      fail($sformatf("%0d flush requests for 3 writes", flush_requests - requests_before));
    end

    // flushes merged while the clk domain holds the request
    rst_n = 1'b0;
    clear_clk_expectations();
    pclk_cycles(20);
    requests_before = flush_requests;
    apb_write(OFFSET_COMMAND, 32'h1);
    apb_write(OFFSET_COMMAND, 32'h1);
    apb_write(OFFSET_COMMAND, 32'h1);
    expect_read(OFFSET_STATUS, 32'h1, "STATUS pending while rst_n");
    rst_n = 1'b1;
    wait_status(0, 1'b0, 60, "merged flush done");
    if (flush_requests != requests_before + 1) begin
      fail($sformatf("%0d flush requests for 3 merged writes", flush_requests - requests_before));
    end

    // a flush pending across rst_n completes with the reset
    flush_length = 3000;
    requests_before = flush_requests;
    apb_write(OFFSET_COMMAND, 32'h1);
    wait (flush_pending);
    pclk_cycles(20);
    expect_read(OFFSET_STATUS, 32'h5, "STATUS during long flush");
    rst_n = 1'b0;
    clear_clk_expectations();
    pclk_cycles(3);
    rst_n = 1'b1;
    wait_status(0, 1'b0, 40, "flush completed by rst_n");
    if (flush_requests != requests_before + 1) begin
      fail("flush repeated after rst_n");
    end
    flush_length = 40;

    // an odd flush count, then presetn: the resync request must not flush
    requests_before = flush_requests;
    apb_write(OFFSET_COMMAND, 32'h1);
    wait_status(0, 1'b0, 40, "odd flush done");
    pclk_reset(0, 0, 40000);
    if (flush_requests != requests_before + 1) begin
      fail("flush after presetn resync");
    end
    apb_write(OFFSET_COMMAND, 32'h1);
    wait_status(0, 1'b0, 40, "flush after presetn");
    if (flush_requests != requests_before + 2) begin
      fail("flush lost after presetn");
    end
    check_counters("after presetn");

    // a flush written in the first cycle after presetn
    requests_before = flush_requests;
    presetn = 1'b0;
    #(40000);
    fork
      apb_write(OFFSET_COMMAND, 32'h1);
      begin
        #(3000);
        presetn = 1'b1;
      end
    join
    expect_read(OFFSET_STATUS, 32'h1, "STATUS with the first flush");
    wait_status(0, 1'b0, 40, "flush written after presetn");
    if (flush_requests != requests_before + 1) begin
      fail($sformatf("%0d flush requests for a write after presetn", flush_requests - requests_before));
    end
    wait_cfg_engine_id(8'h00, "engine after presetn");

    // CONFIG while requests are in flight
    for (int round = 0; round < 8; round++) begin
      for (int step = 0; step < 5; step++) begin
        engine = 8'($urandom_range(1, 255));
        apb_write(OFFSET_CONFIG, {24'h0, engine});
      end
      expect_read(OFFSET_CONFIG, {24'h0, engine}, "CONFIG latest");
      wait_cfg_engine_id(engine, "latest CONFIG wins");
      pclk_cycles(round);
    end

    // presetn alone in mid-handshake
    for (int trial = 0; trial < 12; trial++) begin
      engine = 8'($urandom_range(1, 255));
      apb_write(OFFSET_CONFIG, {24'h0, engine});
      wait_cfg_engine_id(engine, "CONFIG before presetn");
      error_mask = 16'h0;
      stimulus_on = 1'b1;
      pclk_reset(trial % 2, trial * 1730, (trial % 3 == 0) ? 40000 : 120000);
      quiesce();
      check_counters($sformatf("presetn trial %0d", trial));
      expected_errors = '0;
      expect_read(OFFSET_ERROR, 32'h0, "ERROR after presetn");
    end
    stimulus_on = 1'b0;

    // rst_n alone in mid-handshake, with both values of the flush sequence
    for (int trial = 0; trial < 12; trial++) begin
      if (trial % 4 < 2) begin
        apb_write(OFFSET_COMMAND, 32'h1);
        wait_status(0, 1'b0, 40, "flush before rst_n");
      end
      engine = 8'($urandom_range(1, 255));
      apb_write(OFFSET_CONFIG, {24'h0, engine});
      wait_cfg_engine_id(engine, "CONFIG before rst_n");
      error_mask = 16'h0100;
      stimulus_on = 1'b1;
      wait (err_pulse[8]);
      quiesce();
      requests_before = flush_requests;
      clk_reset(trial % 2, trial * 410, (trial % 3 == 0) ? 5000 : 600000);
      wait_cfg_engine_id(engine, "CONFIG after rst_n");
      // the first copy after a short reset can still be the snapshot taken before it
      pclk_cycles(10);
      check_counters($sformatf("rst_n trial %0d", trial));
      expect_read(OFFSET_ERROR, 32'h0000_0100, "ERROR kept over rst_n");
      apb_write(OFFSET_ERROR, 32'h0000_0100);
      expect_read(OFFSET_ERROR, 32'h0, "ERROR stays clear after rst_n");
      if (flush_requests != requests_before) begin
        fail("flush_request from rst_n");
      end
      error_mask = 16'h0;
      stimulus_on = 1'b1;
      pclk_cycles(40);
      quiesce();
      check_counters($sformatf("counting after rst_n trial %0d", trial));
    end
    expected_errors = '0;
    apb_write(OFFSET_ERROR, 32'hFFFF);

    // both resets
    for (int trial = 0; trial < 6; trial++) begin
      apb_write(OFFSET_CONFIG, 32'h0000_0077);
      apb_write(OFFSET_IRQ_ENABLE, 32'h0000_FFFF);
      wait_cfg_engine_id(8'h77, "CONFIG before both resets");
      requests_before = flush_requests;
      wait_phase(trial % 2);
      #(trial * 900);
      rst_n = 1'b0;
      presetn = 1'b0;
      clear_clk_expectations();
      #(45000);
      fork
        begin
          // this access waits out the reset and completes right after it
          apb_read(OFFSET_ID, data);
        end
        begin
          if (trial % 3 == 0) begin
            rst_n = 1'b1;
            #(trial * 2100);
            presetn = 1'b1;
          end else if (trial % 3 == 1) begin
            presetn = 1'b1;
            #(trial * 2100);
            rst_n = 1'b1;
          end else begin
            rst_n = 1'b1;
            presetn = 1'b1;
          end
        end
      join
      if (data !== ID_VALUE) begin
        fail("ID in the first cycle after both resets");
      end
      expect_read(OFFSET_CONFIG, 32'h0, "CONFIG after both resets");
      expect_read(OFFSET_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
      wait_status(2, 1'b1, 20, "link after both resets");
      wait_cfg_engine_id(8'h00, "engine after both resets");
      stimulus_on = 1'b1;
      pclk_cycles(50);
      quiesce();
      check_counters($sformatf("both resets trial %0d", trial));
      if (flush_requests != requests_before) begin
        fail("flush_request from both resets");
      end
    end

    // An error found shortly before rst_n reaches ERROR once, at both clock
    // ratios of the benches, and a cleared class stays clear over another rst_n.
    apb_write(OFFSET_CONFIG, 32'h0000_0033);
    stimulus_on = 1'b0;
    error_mask = 16'hFFFF;
    expected_errors = '0;
    for (int ratio = 0; ratio < 2; ratio++) begin
      pclk_half = (ratio == 0) ? 5000 : 5005;
      for (int step = 0; step <= 36; step++) begin
        logic [15:0] class_bit;
        int          delay;
        class_bit = 16'(1) << ((step + ratio) % 16);
        delay = step * pclk_half / 4;
        apb_write(OFFSET_IRQ_ENABLE, {16'h0, class_bit});
        pclk_cycles(step % 5);
        @(posedge clk);
        #1;
        single_error = class_bit;
        @(posedge clk);
        #1;
        single_error = '0;
        #(delay);
        rst_n = 1'b0;
        clear_clk_expectations();
        #(5000);
        rst_n = 1'b1;
        pclk_cycles(14);
        expect_read(OFFSET_ERROR, {16'h0, class_bit},
                    $sformatf("class found %0d ps before rst_n, pclk %0d ps", delay, 2 * pclk_half));
        if (irq !== 1'b1) begin
          fail($sformatf("no irq for a class found %0d ps before rst_n", delay));
        end
        apb_write(OFFSET_ERROR, {16'h0, class_bit});
        #(delay);
        rst_n = 1'b0;
        #(5000);
        rst_n = 1'b1;
        pclk_cycles(14);
        expect_read(OFFSET_ERROR, 32'h0, $sformatf("cleared class over rst_n %0d ps after W1C", delay));
        if (irq !== 1'b0) begin
          fail("irq after W1C and rst_n");
        end
      end
    end
    pclk_half = 5000;
    apb_write(OFFSET_IRQ_ENABLE, 32'h0);
    check_counters("after the error sweep");

    // A reset that lands next to an edge reaches the shadow device one edge
    // later. The crossing data of both devices must still agree after that
    // edge, since a real register can split between the two outcomes.
    for (int trial = 0; trial < 8; trial++) begin
      time edge_at;
      rst_n = 1'b0;
      presetn = 1'b0;
      #(45000);
      rst_n = 1'b1;
      presetn = 1'b1;
      wait_status(2, 1'b1, 20, "link before an edge trial");
      engine = 8'(8'h40 + trial);
      apb_write(OFFSET_CONFIG, {24'h0, engine});
      wait_cfg_engine_id(engine, "CONFIG before an edge trial");
      stimulus_on = 1'b1;
      error_mask = 16'h0200;
      pclk_cycles(10 + trial);
      if (held_of_dut() !== held_of_shadow() ||
          dut.request_engine_id !== shadow.request_engine_id) begin
        fail($sformatf("edge trial %0d: the two devices differ before the reset", trial));
      end
      if (trial < 2) begin
        // APB reset at the edge that loads a new request word
        apb_write(OFFSET_CONFIG, {24'h0, ~engine});
        @(posedge pclk);
        #1;
        while (dut.u_registers.link_idle !== 1'b1) begin
          @(posedge pclk);
          #1;
        end
        edge_at = $time - 1 + 2 * pclk_half;
        #(edge_at - 300 - $time);
        shadow_presetn_late = 1'b1;
        presetn = 1'b0;
        #(450);
        if ({dut.request_engine_id, dut.request_flush_seq, dut.request_resync} !==
            {shadow.request_engine_id, shadow.request_flush_seq, shadow.request_resync}) begin
          fail($sformatf("edge trial %0d: request word %02x against %02x after an APB reset at its load",
                         trial, dut.request_engine_id, shadow.request_engine_id));
        end
        shadow_presetn_late = 1'b0;
        #(45000);
        presetn = 1'b1;
      end else begin
        if (trial < 6) begin
          // core reset at an edge with a handshake, then at one without
          @(posedge clk);
          #1;
          while (dut.u_monitor.handshake !== ((trial % 2) == 0)) begin
            @(posedge clk);
            #1;
          end
          edge_at = $time - 1 + 1250;
        end else begin
          // core reset at the last clk edge before the pclk side copies
          @(posedge pclk);
          #1;
          while (dut.u_registers.copy_snapshot !== 1'b1) begin
            @(posedge pclk);
            #1;
          end
          edge_at = $time - 1 + 2 * pclk_half;
          edge_at = 625 + 1250 * ((edge_at - 626) / 1250);
        end
        #(edge_at - 300 - $time);
        shadow_rst_n_late = 1'b1;
        rst_n = 1'b0;
        #(450);
        if (held_of_dut() !== held_of_shadow()) begin
          fail($sformatf("edge trial %0d: held DOCUMENTS %08x against %08x after rst_n at its edge",
                         trial, dut.held_documents, shadow.held_documents));
        end
        shadow_rst_n_late = 1'b0;
        #(5000);
        rst_n = 1'b1;
      end
      stimulus_on = 1'b0;
      quiesce();
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #(45000);
    rst_n = 1'b1;
    presetn = 1'b1;
    clear_clk_expectations();
    expected_errors = '0;
    error_mask = 16'hFFFF;
    wait_status(2, 1'b1, 20, "link after the edge trials");

    // a final flush still works
    requests_before = flush_requests;
    apb_write(OFFSET_COMMAND, 32'h1);
    wait_status(0, 1'b0, 40, "final flush");
    if (flush_requests != requests_before + 1) begin
      fail("final flush");
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    fail("timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
