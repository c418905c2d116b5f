// Four-state bench of the karnali ports after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF_NS = 0.625;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_OFFSET_NS = 3.3;
  localparam real RESET_AT_NS = 0.3;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 1200;
  localparam int OPEN_LIMIT = 600;
  localparam int IRQ_LIMIT = 200;
  localparam int MAX_BEATS = 64;
  localparam int MAX_REPORTS = 5;
  localparam real WATCHDOG_NS = 20_000.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_UNMAPPED = 12'h028;
  localparam logic [3:0] EV_DOC_END = 4'd6;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  karnali dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // resets, each for its minimum length
  bit core_out_of_reset = 1'b0;
  bit apb_out_of_reset = 1'b0;

  initial begin
    #(RESET_AT_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(2 * CLK_HALF_NS * RESET_CYCLES);
    rst_n = 1'b1;
    core_out_of_reset = 1'b1;
    $display("RESET rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    #(RESET_AT_NS + 2 * PCLK_HALF_NS * RESET_CYCLES);
    presetn = 1'b1;
    apb_out_of_reset = 1'b1;
    $display("RESET presetn released at %0.3f ns", $realtime);
  end

  // unknown values
  localparam int SIGNALS = 10;
  string signal_names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
      "m_axis_tdata", "scan_out", "apb_pready", "apb_pslverr", "irq", "apb_prdata"};

  int unknown_count [SIGNALS];
  int clk_checks = 0;
  int pclk_checks = 0;

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_count[i] = 0;
    end
  end

  function automatic void unknown(string name, logic [127:0] value);
    for (int i = 0; i < SIGNALS; i++) begin
      if (signal_names[i] == name) begin
        unknown_count[i]++;
        if (unknown_count[i] <= MAX_REPORTS) begin
          $display("UNKNOWN %s at %0.3f ns: %h", name, $realtime, value);
        end
      end
    end
  endfunction

  // Outputs are sampled on the falling edge, half a cycle after the rising edge that set them.
  always @(negedge clk) begin
    if (core_out_of_reset) begin
      clk_checks++;
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", s_axis_tready);
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", m_axis_tlast);
      if ($isunknown(m_axis_tkeep)) unknown("m_axis_tkeep", m_axis_tkeep);
      if ($isunknown(scan_out)) unknown("scan_out", scan_out);
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata & {{64{m_axis_tkeep[8]}}, {64{m_axis_tkeep[0]}}})) begin
        unknown("m_axis_tdata", m_axis_tdata);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_out_of_reset) begin
      pclk_checks++;
      if ($isunknown(apb_pready)) unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", apb_pslverr);
      if ($isunknown(irq)) unknown("irq", irq);
    end
  end

  // documents as beats
  logic [255:0] beat_data [MAX_BEATS];
  logic [31:0]  beat_keep [MAX_BEATS];
  logic         beat_last [MAX_BEATS];
  int beat_count = 0;
  int document_count = 0;

  task automatic load_document(input string plusarg);
    string path;
    int handle;
    int character;
    int position;
    if (!$value$plusargs({plusarg, "=%s"}, path)) begin
      $display("ERROR no +%s given", plusarg);
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR cannot read %s", path);
      return;
    end
    position = 0;
    character = $fgetc(handle);
    while (character >= 0 && beat_count < MAX_BEATS) begin
      if (position == 0) begin
        beat_data[beat_count] = '0;
        beat_keep[beat_count] = '0;
        beat_last[beat_count] = 1'b0;
      end
      beat_data[beat_count][8*position +: 8] = character[7:0];
      beat_keep[beat_count][position] = 1'b1;
      position++;
      character = $fgetc(handle);
      if (position == 32 && character >= 0) begin
        beat_count++;
        position = 0;
      end
    end
    $fclose(handle);
    beat_last[beat_count] = 1'b1;
    beat_count++;
    document_count++;
    $display("DOCUMENT %s in beats up to %0d", path, beat_count - 1);
  endtask

  // source, once the port opens after the sweep
  int cycle = 0;
  int next_beat = 0;
  bit sending = 1'b0;

  always @(posedge clk) begin
    if (core_out_of_reset) begin
      cycle++;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      $display("ACCEPT beat %0d at cycle %0d", next_beat, cycle);
      next_beat++;
    end

    // a gap after every fourth beat
    if (sending && next_beat < beat_count && !(s_axis_tvalid && s_axis_tready && next_beat % 4 == 0)) begin
      s_axis_tdata <= beat_data[next_beat];
      s_axis_tkeep <= beat_keep[next_beat];
      s_axis_tlast <= beat_last[next_beat];
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // sink, with some backpressure
  int events = 0;
  int documents_ended = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      events += m_axis_tkeep[8] ? 2 : 1;
      if (m_axis_tlast === 1'b1) begin
        documents_ended++;
        $display("DOC_END %0d at cycle %0d: %h", documents_ended, cycle,
                 m_axis_tkeep[8] ? m_axis_tdata[127:64] : m_axis_tdata[63:0]);
      end
    end
    m_axis_tready <= cycle > 20 && cycle % 9 != 4;
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] offset, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = offset;
    apb_pwrite = write;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int waits = 0; waits < 16; waits++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if ($isunknown(error) || (!write && $isunknown(read_data))) begin
      unknown("apb_prdata", read_data);
    end
    if (write) begin
      $display("APB write %03h %h pslverr %b", offset, data, error);
    end else begin
      $display("APB read %03h %h pslverr %b", offset, read_data, error);
    end
  endtask

  logic [31:0] read_data;
  logic        error;

  initial begin
    load_document("document0");
    load_document("document1");
    wait (apb_out_of_reset);
    repeat (3) @(posedge pclk);
    apb_access(1'b0, REG_ID, 32'h0, read_data, error);
    apb_access(1'b1, REG_IRQ_ENABLE, 32'h0000_FFFF, read_data, error);
    apb_access(1'b0, REG_UNMAPPED, 32'h0, read_data, error);
  end

  // transfer, then wait for the error to raise irq
  initial begin
    wait (core_out_of_reset);
    while (s_axis_tready !== 1'b1 && cycle < OPEN_LIMIT) begin
      @(posedge clk);
    end
    $display("OPEN at cycle %0d", cycle);
    sending = 1'b1;
    while (documents_ended < document_count && cycle < CHECK_CYCLES) begin
      @(posedge clk);
    end
    for (int i = 0; i < IRQ_LIMIT && irq !== 1'b1; i++) begin
      @(posedge pclk);
    end
    if (irq === 1'b1) begin
      $display("IRQ high at %0.3f ns", $realtime);
    end
    apb_access(1'b0, REG_ERROR, 32'h0, read_data, error);
    while (cycle < CHECK_CYCLES) begin
      @(posedge clk);
    end
    finish();
  end

  function automatic void finish();
    int total = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("UNKNOWN_TOTAL %s %0d", signal_names[i], unknown_count[i]);
      end
      total += unknown_count[i];
    end
    $display("SUMMARY clk %0d, pclk %0d, beats %0d of %0d, events %0d, documents %0d of %0d, unknown %0d",
             clk_checks, pclk_checks, next_beat, beat_count, events, documents_ended, document_count, total);
    $display("FOUR_STATE_TB DONE");
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("WATCHDOG at %0.3f ns", $realtime);
    $finish;
  end

endmodule
