// Top-level bench of the Karnali-XP engine
`timescale 1ns/1ps

// constants shared with tb/gen_vectors.py
package karnali_tb_pkg;

  // plan operations
  localparam logic [7:0] OP_HEADER           = 8'h01;
  localparam logic [7:0] OP_SEND             = 8'h02;
  localparam logic [7:0] OP_WAIT_SENT        = 8'h03;
  localparam logic [7:0] OP_DRAIN            = 8'h04;
  localparam logic [7:0] OP_IDLE             = 8'h05;
  localparam logic [7:0] OP_SOURCE_MODE      = 8'h06;
  localparam logic [7:0] OP_SINK_MODE        = 8'h07;
  localparam logic [7:0] OP_CONFIG           = 8'h08;
  localparam logic [7:0] OP_FLUSH            = 8'h09;
  localparam logic [7:0] OP_FLUSH_WAIT       = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET       = 8'h0B;
  localparam logic [7:0] OP_APB_RESET        = 8'h0C;
  localparam logic [7:0] OP_BOTH_RESET       = 8'h0D;
  localparam logic [7:0] OP_COUNTERS         = 8'h0E;
  localparam logic [7:0] OP_DATA             = 8'h0F;
  localparam logic [7:0] OP_ERROR_CHECK      = 8'h10;
  localparam logic [7:0] OP_REGISTERS        = 8'h11;
  localparam logic [7:0] OP_FIGURE_CHARDATA  = 8'h12;
  localparam logic [7:0] OP_FIGURE_NAMES     = 8'h13;
  localparam logic [7:0] OP_CORE_RESET_FLUSH = 8'h14;
  localparam logic [7:0] OP_APB_RESET_FLUSH  = 8'h15;
  localparam logic [7:0] OP_HOLDS            = 8'h16;
  localparam logic [7:0] OP_RESET_AFTER_END  = 8'h17;
  localparam logic [7:0] OP_APB_WRITE        = 8'h18;
  localparam logic [7:0] OP_LATENCY          = 8'h19;
  localparam logic [7:0] OP_LATENCY_CHECK    = 8'h1A;
  localparam logic [7:0] OP_DOCUMENTS        = 8'h1B;
  localparam logic [7:0] OP_LATENCY_SPAN     = 8'h1C;
  localparam logic [7:0] OP_END              = 8'hFF;

  // where a reset lands
  localparam int AT_TRAFFIC = 0;
  localparam int AT_CONFIG  = 1;
  localparam int AT_IDLE    = 2;
  localparam int AT_FLUSH   = 3;
  localparam int AT_LATE_FLUSH = 4;

  // m_axis_tready patterns
  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_PATTERN = 3;

  // beat control word
  localparam int CTRL_LAST    = 0;
  localparam int CTRL_LATENCY = 1;

  localparam logic [31:0] NO_BEAT = 32'hFFFF_FFFF;

  // registers
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_COMMAND    = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_ERROR      = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_DOCUMENTS  = 12'h018;
  localparam logic [11:0] REG_EVENTS     = 12'h01C;
  localparam logic [11:0] REG_LOOKUPS    = 12'h020;
  localparam logic [11:0] REG_INSERTS    = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4B58_0100;

  localparam int STATUS_FLUSH_PENDING = 0;
  localparam int STATUS_SWEEP_BUSY    = 1;
  localparam int STATUS_LINK_UP       = 2;

  // events
  localparam logic [3:0] EV_START   = 4'd1;
  localparam logic [3:0] EV_END     = 4'd2;
  localparam logic [3:0] EV_ATTR    = 4'd3;
  localparam logic [3:0] EV_NSDECL  = 4'd4;
  localparam logic [3:0] EV_TEXT    = 4'd5;
  localparam logic [3:0] EV_DOC_END = 4'd6;
  localparam logic [3:0] EV_ERROR   = 4'd7;

  localparam logic [63:0] ENGINE_ID_FIELD = 64'h0FF0_0000_0000_0000;

  function automatic string describe(logic [63:0] event_word);
    string kind;
    case (event_word[63:60])
      EV_START:   kind = "START";
      EV_END:     kind = "END";
      EV_ATTR:    kind = "ATTR";
      EV_NSDECL:  kind = "NSDECL";
      EV_TEXT:    kind = "TEXT";
      EV_DOC_END: kind = "DOC_END";
      EV_ERROR:   kind = "ERROR";
      default:    kind = "?";
    endcase
    return $sformatf("%016h %s", event_word, kind);
  endfunction

  function automatic string register_name(logic [11:0] offset);
    case (offset)
      REG_ID:         return "ID";
      REG_CONFIG:     return "CONFIG";
      REG_COMMAND:    return "COMMAND";
      REG_STATUS:     return "STATUS";
      REG_ERROR:      return "ERROR";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_DOCUMENTS:  return "DOCUMENTS";
      REG_EVENTS:     return "EVENTS";
      REG_LOOKUPS:    return "LOOKUPS";
      REG_INSERTS:    return "INSERTS";
      default:        return $sformatf("offset %03h", offset);
    endcase
  endfunction

  // xorshift, so runs repeat on any simulator
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage

module karnali_tb;
  import karnali_tb_pkg::*;

  localparam int MAX_BEATS = 32768;
  localparam int MAX_EVENTS = 65536;
  localparam int MAX_PLAN = 8192;
  localparam int MAX_HISTORY = 1024;
  localparam int RING = 1 << 16;
  localparam int MAX_ERRORS = 10;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_LOW_CYCLES = 250;
  localparam int FLUSH_OPEN_CYCLES = 480;
  localparam int TAG_LATENCY_LIMIT = 13;
  localparam int PORT_LATENCY = 12;
  localparam int ISSUE_DEPTH = 7;
  localparam int CARRY_PCLK_CYCLES = 10;
  localparam real PCLK_HALF_NS = 5.005;
  localparam real DRIVE_NS = 1.0;
  localparam real CROSSING_NS = 16 * 2 * PCLK_HALF_NS;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real clk_period_ns = 1.25;

  // ports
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

  // run
  string test_name = "workload";
  string vector_dir = "tb/vectors";
  string stem;
  int unsigned seed = 1;
  int error_count = 0;
  bit finished = 1'b0;
  bit plan_done = 1'b0;
  bit trace = 1'b0;

  logic [319:0] beat_mem [0:MAX_BEATS];
  logic [127:0] event_mem [0:MAX_EVENTS];
  logic [63:0]  plan_mem [0:MAX_PLAN];
  int first_event_of_beat [0:MAX_BEATS];
  int beat_count = 0;
  int event_count = 0;

  int unsigned program_random = 32'h1234_5678;
  int unsigned source_random = 32'h9E37_79B9;
  int unsigned sink_random = 32'h2545_F491;

  function automatic void fail(string message);
    error_count++;
    $display("FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // cycle count and s_axis_tready history
  longint cycle = 0;
  int low_prefix [0:RING-1];

  always @(posedge clk) begin
    low_prefix[int'(cycle % RING)] = low_prefix[int'((cycle + RING - 1) % RING)] +
                                      ((rst_n && !s_axis_tready) ? 1 : 0);
    cycle <= cycle + 1;
  end

  function automatic int low_cycles(longint after, longint upto);
    if (upto <= after) begin
      return 0;
    end
    return low_prefix[int'(upto % RING)] - low_prefix[int'(after % RING)];
  endfunction

  // ENGINE_ID history, as the core may see it
  realtime history_time [0:MAX_HISTORY-1];
  int history_value [0:MAX_HISTORY-1];
  int history_count = 0;
  int config_shadow = 0;
  int irq_enable_shadow = 0;

  function automatic void history_add(int value);
    if (history_count < MAX_HISTORY) begin
      history_time[history_count] = $realtime;
      history_value[history_count] = value;
      history_count++;
    end
  endfunction

  function automatic bit engine_id_allowed(int id, realtime low, realtime high);
    int in_force = 0;
    for (int i = 0; i < history_count; i++) begin
      if (history_time[i] <= low) begin
        in_force = history_value[i];
      end else if (history_time[i] <= high && history_value[i] == id) begin
        return 1'b1;
      end
    end
    return in_force == id;
  endfunction

  // source
  int source_limit = 0;
  int source_index = 0;
  int accepted = 0;
  int abort_to = -1;
  int gap_percent = 0;
  int gap_max = 0;
  int gap_left = 0;
  longint accept_cycle [0:MAX_BEATS];
  realtime accept_time [0:MAX_BEATS];

  // flush gate: the engine stays closed for the sweep that follows a flush
  typedef enum {GATE_IDLE, GATE_BOUNDARY, GATE_AT_ONCE, GATE_CLOSED, GATE_OPENING} gate_t;
  gate_t gate_state = GATE_IDLE;
  int gate_beat = 0;
  longint gate_from = 0;
  longint gate_low_from = 0;
  bit gate_upper = 1'b0;

  always @(posedge clk) begin
    automatic bit handshake = s_axis_tvalid && s_axis_tready && rst_n;

    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      gap_left = 0;
      if (abort_to >= 0) begin
        source_index = abort_to;
        accepted = abort_to;
        abort_to = -1;
      end
    end else begin
      if (handshake) begin
        accept_cycle[source_index] = cycle;
        accept_time[source_index] = $realtime;
        if (trace) begin
          $display("TRACE %0d accept beat %0d", cycle, source_index);
        end
        if (gate_state == GATE_BOUNDARY && source_index == gate_beat) begin
          gate_state = GATE_CLOSED;
          gate_from = cycle;
          gate_low_from = cycle + 1;
        end else if (gate_state inside {GATE_CLOSED, GATE_AT_ONCE} &&
                     cycle <= gate_from + SWEEP_LOW_CYCLES) begin
          fail($sformatf("beat %0d accepted %0d cycles into a flush sweep", source_index,
                         cycle - gate_from));
        end
        source_index++;
        accepted = source_index;
      end

      if (!s_axis_tvalid || handshake) begin
        if (gap_left > 0) begin
          gap_left--;
          s_axis_tvalid <= 1'b0;
        end else if (source_index < source_limit) begin
          s_axis_tdata <= beat_mem[source_index][255:0];
          s_axis_tkeep <= beat_mem[source_index][287:256];
          s_axis_tlast <= beat_mem[source_index][288 + CTRL_LAST];
          s_axis_tvalid <= 1'b1;
          if (gap_percent > 0 && next_random(source_random) % 100 < gap_percent) begin
            gap_left = 1 + int'(next_random(source_random) % gap_max);
          end
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // flush gate timing
  always @(posedge clk) begin
    if (rst_n) begin
      case (gate_state)
        GATE_AT_ONCE, GATE_CLOSED: begin
          if (cycle >= gate_low_from && cycle <= gate_from + SWEEP_LOW_CYCLES && s_axis_tready) begin
            fail($sformatf("s_axis_tready high %0d cycles into a flush sweep", cycle - gate_from));
            gate_state = GATE_OPENING;
          end else if (cycle > gate_from + SWEEP_LOW_CYCLES) begin
            gate_state = GATE_OPENING;
          end
        end
        GATE_OPENING: begin
          if (s_axis_tready) begin
            gate_state = GATE_IDLE;
          end else if (gate_upper && cycle > gate_from + FLUSH_OPEN_CYCLES) begin
            fail($sformatf("engine still closed %0d cycles after a flush", cycle - gate_from));
            gate_state = GATE_IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  // reset sweep: closed for the sweep, then open within a few cycles
  realtime core_reset_at = 0;
  realtime apb_reset_at = 0;
  int since_reset = -1;

  always @(negedge rst_n) begin
    core_reset_at = $realtime;
  end

  always @(negedge presetn) begin
    apb_reset_at = $realtime;
  end

  int reset_open_limit = SWEEP_CYCLES + 64;

  always @(posedge clk) begin
    if (!rst_n) begin
      since_reset = 0;
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready high %0.3f ns into a core reset", $realtime - core_reset_at));
      end
      if (m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid high %0.3f ns into a core reset", $realtime - core_reset_at));
      end
    end else if (since_reset >= 0) begin
      if (since_reset < SWEEP_CYCLES && s_axis_tready) begin
        fail($sformatf("s_axis_tready high %0d cycles after reset, during the table sweep", since_reset));
        since_reset = -1;
      end else if (since_reset < SWEEP_CYCLES && m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid high %0d cycles after reset", since_reset));
        since_reset = -1;
      end else if (s_axis_tready) begin
        since_reset = -1;
      end else if (since_reset > reset_open_limit) begin
        fail($sformatf("s_axis_tready still low %0d cycles after reset", since_reset));
        since_reset = -1;
      end else begin
        since_reset++;
      end
    end
  end

  // sink
  int sink_mode = SINK_READY;
  int sink_percent = 0;
  int sink_run = 0;
  int expected_index = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [127:0] previous_data = '0;
  logic [15:0] previous_keep = '0;
  logic previous_last = 1'b0;
  int tag_latency_max = 0;
  int beat_latency_max [0:MAX_BEATS];
  int tag_count = 0;
  int late_tags = 0;
  realtime doc_end_time = 0;

  function automatic void take_event(logic [63:0] got, bit last_in_beat, bit tlast);
    logic [127:0] entry;
    logic [63:0] want;
    logic [63:0] mask;
    int beat;
    longint latency;
    int tag_latency;

    if (expected_index >= event_count) begin
      fail($sformatf("unexpected event %s after the last expected one", describe(got)));
      return;
    end
    entry = event_mem[expected_index];
    want = entry[63:0];
    beat = int'(entry[95:64]);
    if (trace) begin
      $display("TRACE %0d event %0d %s of beat %0d", cycle, expected_index, describe(got), beat);
    end
    mask = (want[63:60] == EV_DOC_END) ? ~ENGINE_ID_FIELD : '1;

    if (beat >= accepted) begin
      fail($sformatf("event %0d %s came before its beat %0d was accepted", expected_index,
                     describe(got), beat));
    end else if ((got & mask) != (want & mask)) begin
      fail($sformatf("event %0d (beat %0d, segment %0d): expected %s, got %s", expected_index,
                     beat, entry[111:96], describe(want), describe(got)));
    end else begin
      latency = cycle - accept_cycle[beat];
      if (latency < PORT_LATENCY) begin
        fail($sformatf("event %0d %s left %0d cycles after its beat was accepted", expected_index,
                       describe(got), latency));
      end
      if (beat_mem[beat][288 + CTRL_LATENCY] && got[63:60] inside {EV_START, EV_END}) begin
        tag_latency = int'(latency) - low_cycles(accept_cycle[beat], cycle - ISSUE_DEPTH);
        tag_count++;
        if (trace) begin
          $display("TRACE %0d tag latency %0d", cycle, tag_latency);
        end

        // the limit is judged once at the end, so that the run still gives its figures
        if (tag_latency > TAG_LATENCY_LIMIT) begin
          late_tags++;
        end
        if (tag_latency > TAG_LATENCY_LIMIT && late_tags <= 3) begin
          $display("LATE event %0d %s: tag latency %0d cycles (beat %0d with %0d lookups, %0d cycles, %0d held)",
                   expected_index, describe(got), tag_latency, beat, beat_mem[beat][303:296],
                   latency, low_cycles(accept_cycle[beat], cycle - ISSUE_DEPTH));
        end
        if (tag_latency > tag_latency_max) begin
          tag_latency_max = tag_latency;
        end
        if (tag_latency > beat_latency_max[beat]) begin
          beat_latency_max[beat] = tag_latency;
        end
      end
    end

    if (got[63:60] == EV_DOC_END) begin
      doc_end_time = $realtime;
      if (!engine_id_allowed(int'(got[59:52]), accept_time[beat] - CROSSING_NS, $realtime)) begin
        fail($sformatf("event %0d %s: ENGINE_ID %02h was not CONFIG's value", expected_index,
                       describe(got), got[59:52]));
      end
      if (!last_in_beat) begin
        fail($sformatf("event %0d DOC_END is not the last event of its beat", expected_index));
      end
      if (!tlast) begin
        fail($sformatf("event %0d DOC_END without m_axis_tlast", expected_index));
      end
    end else if (last_in_beat && tlast) begin
      fail($sformatf("event %0d %s: m_axis_tlast without DOC_END", expected_index, describe(got)));
    end
    expected_index++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      previous_valid = 1'b0;
    end else begin
      if (previous_valid && !previous_ready) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before its handshake");
        end else if (m_axis_tdata != previous_data || m_axis_tkeep != previous_keep ||
                     m_axis_tlast != previous_last) begin
          fail("m_axis beat changed while waiting for m_axis_tready");
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tkeep == 16'h00FF) begin
          take_event(m_axis_tdata[63:0], 1'b1, m_axis_tlast);
        end else if (m_axis_tkeep == 16'hFFFF) begin
          take_event(m_axis_tdata[63:0], 1'b0, m_axis_tlast);
          take_event(m_axis_tdata[127:64], 1'b1, m_axis_tlast);
        end else begin
          fail($sformatf("m_axis_tkeep %04h", m_axis_tkeep));
        end
      end
      previous_valid = m_axis_tvalid;
      previous_ready = m_axis_tready;
      previous_data = m_axis_tdata;
      previous_keep = m_axis_tkeep;
      previous_last = m_axis_tlast;
    end

    case (sink_mode)
      SINK_RANDOM: m_axis_tready <= next_random(sink_random) % 100 >= sink_percent;
      SINK_BURSTS: begin
        if (sink_run == 0) begin
          if (next_random(sink_random) % 100 < sink_percent) begin
            m_axis_tready <= 1'b0;
            sink_run = 1 + int'(next_random(sink_random) % 48);
          end else begin
            m_axis_tready <= 1'b1;
            sink_run = 1 + int'(next_random(sink_random) % 24);
          end
        end else begin
          sink_run--;
        end
      end

      // high for the first sink_percent[7:0] cycles of every sink_percent[15:8]
      SINK_PATTERN: begin
        m_axis_tready <= sink_run < (sink_percent & 'hFF);
        sink_run = (sink_run + 1) % (sink_percent >> 8);
      end
      default: m_axis_tready <= 1'b1;
    endcase
  end

  // APB monitor
  int irq_enable_zero_edges = 0;

  // presetn through the two-stage synchronizer, then one cycle more: apb_pready is
  // held low until the last stage is set
  logic [2:0] apb_release = '0;
  wire apb_held = !apb_release[2];

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_release <= '0;
    end else begin
      apb_release <= {apb_release[1:0], 1'b1};
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_pready) begin
        fail($sformatf("apb_pready high %0.3f ns into an APB reset", $realtime - apb_reset_at));
      end
      if (irq) begin
        fail($sformatf("irq high %0.3f ns into an APB reset", $realtime - apb_reset_at));
      end
    end else if (apb_held && apb_pready) begin
      fail($sformatf("apb_pready high at pclk edge %0d after the release of an APB reset",
                     $countones(apb_release) + 1));
    end
    if (presetn && irq_enable_shadow == 0) begin
      irq_enable_zero_edges++;
      if (irq_enable_zero_edges > 2 && irq) begin
        fail("irq high with IRQ_ENABLE clear");
      end
    end else begin
      irq_enable_zero_edges = 0;
    end
  end

  // APB master
  bit apb_busy = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] offset, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit at_once = 1'b0);
    int waits = 0;
    int free_waits = 0;

    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
    if (!at_once) begin
      @(posedge pclk);
      #(DRIVE_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = offset;
    apb_pwrite = write;
    apb_pwdata = write ? data : $urandom;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      if (!apb_held) begin
        free_waits++;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB %s of %s never completed", write ? "write" : "read", register_name(offset)));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (free_waits > 0) begin
      fail($sformatf("APB %s of %s took %0d wait states out of reset", write ? "write" : "read",
                     register_name(offset), free_waits));
    end
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] offset, input logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, offset, data, ignored, error, at_once);
    if (error) begin
      fail($sformatf("APB write of %s answered pslverr", register_name(offset)));
    end
    if ({offset[11:2], 2'b00} == REG_CONFIG) begin
      config_shadow = int'(data[7:0]);
      history_add(config_shadow);
    end
    if ({offset[11:2], 2'b00} == REG_IRQ_ENABLE) begin
      irq_enable_shadow = int'(data[15:0]);
    end
  endtask

  task automatic apb_read(input logic [11:0] offset, output logic [31:0] data, input bit at_once = 1'b0);
    bit error;
    apb_access(1'b0, offset, 32'h0, data, error, at_once);
    if (error) begin
      fail($sformatf("APB read of %s answered pslverr", register_name(offset)));
    end
  endtask

  task automatic apb_expect(input logic [11:0] offset, input logic [31:0] want, input string why = "");
    logic [31:0] got;
    apb_read(offset, got);
    if (got !== want) begin
      fail($sformatf("%s reads %08h, expected %08h %s", register_name(offset), got, want, why));
    end
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random(program_random) % limit);
  endfunction

  // waits

  task automatic wait_sent();
    int waited = 0;
    while (accepted < source_limit) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("source stuck at beat %0d of %0d", accepted, source_limit));
        return;
      end
    end
  endtask

  task automatic drain(input int idle);
    int waited = 0;
    wait_sent();
    while (expected_index < first_event_of_beat[accepted]) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("events stopped at %0d, %0d expected by now", expected_index,
                       first_event_of_beat[accepted]));
        return;
      end
    end
    clk_cycles(idle);
  endtask

  // flushes

  task automatic flush_request(input int merge, input logic [31:0] boundary);
    logic [31:0] status;
    longint written;

    flush_settle();
    apb_write(REG_COMMAND, 32'h1);
    written = cycle;
    for (int i = 1; i < merge; i++) begin
      apb_write(REG_COMMAND, 32'h1);
    end
    apb_read(REG_STATUS, status);
    if (!status[STATUS_FLUSH_PENDING]) begin
      fail("STATUS.FLUSH_PENDING is 0 right after a flush request");
    end
    gate_upper = sink_mode == SINK_READY;
    if (boundary == NO_BEAT) begin
      gate_from = written;
      gate_low_from = written + longint'(CROSSING_NS / clk_period_ns);
      gate_state = GATE_AT_ONCE;
    end else begin
      gate_beat = int'(boundary);
      gate_state = GATE_BOUNDARY;
    end
    pclk_cycles(16);
  endtask

  // a flush before the previous one has ended would merge with it
  task automatic flush_settle();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      apb_read(REG_STATUS, status);
      if (!status[STATUS_FLUSH_PENDING]) begin
        return;
      end
      pclk_cycles(2);
    end
    fail("STATUS.FLUSH_PENDING stuck at 1");
  endtask

  task automatic flush_wait();
    logic [31:0] status;
    for (int i = 0; i < 600; i++) begin
      apb_read(REG_STATUS, status);
      if (!status[STATUS_FLUSH_PENDING]) begin
        if (gate_state != GATE_IDLE) begin
          fail("STATUS.FLUSH_PENDING fell before the engine reopened after its flush");
        end
        return;
      end
      pclk_cycles(2);
    end
    fail("STATUS.FLUSH_PENDING stuck at 1");
  endtask

  // resets

  task automatic reach_reset_point(input int where, input int first, input int last, input int value);
    int target = first + random_below(last - first);
    int waited = 0;
    source_limit = last;
    if (where == AT_IDLE) begin
      drain(16);
      return;
    end
    if (where == AT_FLUSH) begin
      source_limit = value;
      wait_sent();
      pclk_cycles(flush_resets % 4);
      apb_write(REG_COMMAND, 32'h1);
      pclk_cycles(FLUSH_RESET_DELAYS[flush_resets++ % 4]);
      return;
    end
    while (accepted <= target && accepted < last) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("source stuck before a reset");
        return;
      end
    end
    clk_cycles(random_below(16));
  endtask

  // resets land inside a cycle, never on an edge
  task automatic between_clk_edges();
    @(posedge clk);
    #(clk_period_ns * (5 + random_below(90)) / 100.0);
  endtask

  task automatic between_pclk_edges();
    @(posedge pclk);
    #(2 * PCLK_HALF_NS * (5 + random_below(90)) / 100.0);
  endtask

  // pclk cycles from a flush request to the reset that follows it; the request
  // moves by a cycle each time against the crossing's round trip
  localparam int FLUSH_RESET_DELAYS [4] = '{0, 0, 0, 1};
  int flush_resets = 0;

  // the next plan step's beats go out in the first cycle after a reset
  int next_limit = 0;

  task automatic post_core_reset_checks(input int config_now);
    logic [31:0] status;
    bit busy_seen = 1'b0;
    apb_read(REG_STATUS, status, 1'b1);
    for (int i = 0; i < 24 && !busy_seen; i++) begin
      busy_seen = status[STATUS_SWEEP_BUSY];
      if (!busy_seen) begin
        apb_read(REG_STATUS, status);
      end
    end
    if (!busy_seen) begin
      fail("STATUS.SWEEP_BUSY never read 1 during the sweep after a core reset");
    end
    apb_expect(REG_CONFIG, config_now, "after a core reset");

    // the reset's sweep completes a pending flush
    for (int i = 0; i < 100 && status[STATUS_FLUSH_PENDING]; i++) begin
      apb_read(REG_STATUS, status);
    end
    if (status[STATUS_FLUSH_PENDING]) begin
      fail("STATUS.FLUSH_PENDING still 1 long after a core reset");
    end
    link_up_check("a core reset");
  endtask

  task automatic core_reset(input int where, input int first, input int last, input int value);
    int length = 4 + random_below(6);
    reach_reset_point(where, first, last, value);
    if (where == AT_CONFIG) begin
      apb_write(REG_CONFIG, value);
      pclk_cycles(random_below(3));
    end
    between_clk_edges();
    abort_to = last;
    rst_n = 1'b0;
    history_add(0);
    #(clk_period_ns * length);
    expected_index = first_event_of_beat[last];
    gate_state = GATE_IDLE;
    reset_open_limit = SWEEP_CYCLES + 64;
    source_limit = next_limit;
    rst_n = 1'b1;
    history_add(config_shadow);
    fork
      post_core_reset_checks(config_shadow);
    join_none
  endtask

  task automatic link_up_check(input string after);
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      apb_read(REG_STATUS, status);
      if (status[STATUS_LINK_UP]) begin
        return;
      end
    end
    fail($sformatf("STATUS.LINK_UP still 0 long after %s", after));
  endtask

  // the first access after an APB reset has its access phase in the synchronizer's last
  // cycle, in the first cycle after the release (one wait state) or in the second (none)
  int apb_resets = 0;

  task automatic apb_reset_checks();
    logic [31:0] data;
    case (apb_resets++ % 3)
      0: apb_read(REG_ID, data, 1'b1);
      1: apb_read(REG_ID, data);
      default: begin
        pclk_cycles(1);
        apb_read(REG_ID, data);
      end
    endcase
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h in the first access after an APB reset", data));
    end
    apb_expect(REG_CONFIG, 32'h0, "after an APB reset");
    apb_expect(REG_IRQ_ENABLE, 32'h0, "after an APB reset");
    apb_expect(REG_ERROR, 32'h0, "after an APB reset");
    if (irq) begin
      fail("irq high after an APB reset");
    end
    link_up_check("an APB reset");
  endtask

  task automatic apb_reset_enter();
    presetn = 1'b0;
    config_shadow = 0;
    irq_enable_shadow = 0;
    history_add(0);
  endtask

  task automatic apb_reset_leave();
    presetn = 1'b1;
  endtask

  // late requests so far; the reset follows each by 0 to 3 pclk cycles in turn
  int late_flushes = 0;

  // at AT_FLUSH the reset waits until the handshake has carried the flush, which must
  // then land; at AT_LATE_FLUSH it follows the request within three cycles, and the
  // request is written again after it so that the IDs do not depend on its fate
  task automatic apb_reset(input int where, input int first, input int last, input int value);
    logic [31:0] status;
    bit flushing = where inside {AT_FLUSH, AT_LATE_FLUSH};
    int delay;

    if (flushing) begin
      source_limit = value;
      wait_sent();
      pclk_cycles(random_below(6));
      apb_write(REG_COMMAND, 32'h1);
      if (where == AT_FLUSH) begin
        pclk_cycles(CARRY_PCLK_CYCLES);
        apb_read(REG_STATUS, status);
        if (!status[STATUS_FLUSH_PENDING]) begin
          fail("STATUS.FLUSH_PENDING is 0 before the document it waits for has ended");
        end
        between_pclk_edges();
      end else begin
        delay = late_flushes++ % 4;
        if (delay == 0) begin
          #(2 * PCLK_HALF_NS * (5 + random_below(70)) / 100.0);
        end else begin
          pclk_cycles(delay - 1);
          between_pclk_edges();
        end
      end
    end else begin
      reach_reset_point(where, first, last, value);
      if (where == AT_CONFIG) begin
        apb_write(REG_CONFIG, value);
        pclk_cycles(random_below(3));
      end
      while (apb_busy) begin
        @(posedge pclk);
      end
      between_pclk_edges();
    end
    apb_reset_enter();
    #(2 * PCLK_HALF_NS * (4 + random_below(4)));
    apb_reset_leave();
    apb_reset_checks();

    if (flushing) begin
      if (where == AT_LATE_FLUSH) begin
        apb_write(REG_COMMAND, 32'h1);
        apb_read(REG_STATUS, status);
        if (!status[STATUS_FLUSH_PENDING]) begin
          fail("STATUS.FLUSH_PENDING is 0 right after a flush request");
        end
      end
      // the engine closes for the sweep after the document's last beat
      gate_upper = sink_mode == SINK_READY;
      gate_beat = last_beat_from(value);
      gate_state = GATE_BOUNDARY;
      pclk_cycles(16);
      source_limit = last;
    end
  endtask

  function automatic int last_beat_from(int beat);
    while (beat < beat_count && !beat_mem[beat][288 + CTRL_LAST]) begin
      beat++;
    end
    return beat;
  endfunction

  task automatic both_reset(input int where, input int first, input int last, input int value);
    reach_reset_point(where, first, last, value);
    if (where == AT_CONFIG) begin
      apb_write(REG_CONFIG, value);
    end
    while (apb_busy) begin
      @(posedge pclk);
    end
    between_clk_edges();
    abort_to = last;
    rst_n = 1'b0;
    apb_reset_enter();
    #(clk_period_ns * 4);
    expected_index = first_event_of_beat[last];
    gate_state = GATE_IDLE;
    reset_open_limit = SWEEP_CYCLES + 64;
    source_limit = next_limit;
    rst_n = 1'b1;
    #(2 * PCLK_HALF_NS * 4 - clk_period_ns * 4);
    apb_reset_leave();
    apb_reset_checks();
  endtask

  task automatic core_reset_flush();
    logic [31:0] status;
    drain(16);
    between_clk_edges();
    rst_n = 1'b0;
    history_add(0);
    #(clk_period_ns * (4 + random_below(4)));
    expected_index = first_event_of_beat[accepted];
    reset_open_limit = 3 * SWEEP_CYCLES;
    source_limit = next_limit;
    rst_n = 1'b1;
    history_add(config_shadow);
    apb_write(REG_COMMAND, 32'h1, 1'b1);
    apb_read(REG_STATUS, status);
    if (!status[STATUS_FLUSH_PENDING]) begin
      fail("STATUS.FLUSH_PENDING is 0 right after a flush request");
    end
  endtask

  task automatic apb_reset_flush();
    logic [31:0] status;
    drain(16);
    between_pclk_edges();
    apb_reset_enter();
    #(2 * PCLK_HALF_NS * (4 + random_below(4)));
    apb_reset_leave();
    apb_write(REG_COMMAND, 32'h1, 1'b1);
    gate_upper = sink_mode == SINK_READY;
    gate_from = cycle;
    gate_low_from = cycle + longint'(CROSSING_NS / clk_period_ns);
    gate_state = GATE_AT_ONCE;
    apb_read(REG_STATUS, status);
    if (!status[STATUS_FLUSH_PENDING]) begin
      fail("STATUS.FLUSH_PENDING is 0 right after a flush request");
    end
    pclk_cycles(16);
  endtask

  // A core reset of over 15 pclk cycles leaves a request unanswered, so LINK_UP must read 0
  // before the release and 1 again after it.
  localparam int LONG_RESET_PCLK_CYCLES = 24;

  task automatic long_core_reset();
    logic [31:0] status;
    while (apb_busy) begin
      @(posedge pclk);
    end
    between_clk_edges();
    rst_n = 1'b0;
    history_add(0);
    pclk_cycles(LONG_RESET_PCLK_CYCLES);
    apb_read(REG_STATUS, status);
    if (status[STATUS_LINK_UP]) begin
      fail($sformatf("STATUS.LINK_UP still 1 after %0d pclk cycles of core reset", LONG_RESET_PCLK_CYCLES));
    end
    reset_open_limit = SWEEP_CYCLES + 64;
    rst_n = 1'b1;
    history_add(config_shadow);
    link_up_check("a long core reset");
    clk_cycles(SWEEP_CYCLES + 72);
  endtask

  // Both resets must clear whatever the scan chains hold. We shift a pattern in with
  // test_mode and scan_en high while both resets are asserted, then turn scan off and hold
  // the resets for their minimum length.
  localparam int SCAN_PCLK_CYCLES = 8;

  task automatic scan_reset();
    while (apb_busy) begin
      @(posedge pclk);
    end
    between_clk_edges();
    rst_n = 1'b0;
    apb_reset_enter();
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < SCAN_PCLK_CYCLES; i++) begin
      scan_in = 8'(next_random(program_random));
      @(posedge pclk);
    end
    #(DRIVE_NS);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(2 * PCLK_HALF_NS * 4);
    reset_open_limit = SWEEP_CYCLES + 64;
    rst_n = 1'b1;
    apb_reset_leave();
    apb_reset_checks();
    clk_cycles(SWEEP_CYCLES + 72);
  endtask

  // A core reset after a document has ended. Its ERROR and DOC_END have left the port, so
  // its error classes must reach ERROR and irq whatever the reset drops.
  task automatic reset_after_end(input int delay_ps, input logic [31:0] error_bits);
    logic [31:0] error;
    wait_sent();
    wait (expected_index >= first_event_of_beat[accepted]);
    #(delay_ps / 1000.0 - ($realtime - doc_end_time));
    rst_n = 1'b0;
    history_add(0);
    #(clk_period_ns * 4);
    reset_open_limit = SWEEP_CYCLES + 64;
    rst_n = 1'b1;
    history_add(config_shadow);
    clk_cycles(SWEEP_CYCLES + 16);
    pclk_cycles(24);

    apb_read(REG_ERROR, error);
    if (error !== error_bits || irq !== ((error_bits & irq_enable_shadow) != 0)) begin
      fail($sformatf("core reset %0d ps after DOC_END: ERROR reads %08h with irq %b, expected %08h with irq %b",
                     delay_ps, error, irq, error_bits, (error_bits & irq_enable_shadow) != 0));
    end
    apb_write(REG_ERROR, 32'hFFFF);
    irq_expect(1'b0, "after clearing ERROR");
  endtask

  // held cycles and tag latency of one document against the listed holds and the limit
  // The document is alone in the engine, so every beat from its first to the last accepted
  // is its own.
  task automatic holds_check(input int first, input int listed);
    int held = low_cycles(accept_cycle[first], cycle - 1);
    int latest = 0;
    for (int beat = first; beat < accepted; beat++) begin
      if (beat_latency_max[beat] > latest) begin
        latest = beat_latency_max[beat];
      end
    end
    $display("HOLDS document at beat %0d: %0d cycles held, %0d listed, tag latency up to %0d", first, held,
             listed, latest);
    if (held != listed) begin
      fail($sformatf("document at beat %0d: s_axis_tready low for %0d cycles, the listed holds give %0d",
                     first, held, listed));
    end
    if (latest > TAG_LATENCY_LIMIT) begin
      fail($sformatf("document at beat %0d: a tag left %0d cycles after its window, over the limit of %0d",
                     first, latest, TAG_LATENCY_LIMIT));
    end
  endtask

  // tag latency of a group of documents, with the held cycles taken out as for the workload
  // figure. Groups are judged together by OP_LATENCY_CHECK, so that one late case cannot use
  // up the run's failures before the groups after it are timed.
  int group_count = 0;
  int late_groups = 0;
  int group_latency_max = 0;
  int group_worst_first = 0;

  task automatic latency_group(input int first, input int last);
    int latest = 0;
    for (int beat = first; beat < last; beat++) begin
      if (beat_latency_max[beat] > latest) begin
        latest = beat_latency_max[beat];
      end
    end
    $display("LATENCY beats %0d to %0d: %0d cycles held, tag latency up to %0d", first, last - 1,
             low_cycles(accept_cycle[first], cycle - 1), latest);
    group_count++;
    if (latest > TAG_LATENCY_LIMIT) begin
      late_groups++;
    end
    if (latest > group_latency_max) begin
      group_latency_max = latest;
      group_worst_first = first;
    end
  endtask

  // worst tag latency over a span of groups, reported under the plan's series and point
  task automatic latency_span(input int series, input int point, input int first, input int last);
    int latest = 0;
    int worst = first;
    for (int beat = first; beat < last; beat++) begin
      if (beat_latency_max[beat] > latest) begin
        latest = beat_latency_max[beat];
        worst = beat;
      end
    end
    $display("LATENCY series %0d point %0d: beats %0d to %0d, tag latency up to %0d (beat %0d)", series,
             point, first, last - 1, latest, worst);
  endtask

  task automatic latency_check();
    if (late_groups > 0) begin
      fail($sformatf("%0d of %0d groups with a tag over the limit of %0d, the worst at %0d cycles (beat %0d on)",
                     late_groups, group_count, TAG_LATENCY_LIMIT, group_latency_max, group_worst_first));
    end
    group_count = 0;
    late_groups = 0;
    group_latency_max = 0;
  endtask

  // DOCUMENTS before and after a section
  logic [31:0] documents_mark = '0;

  task automatic documents_growth(input bit check, input logic [31:0] growth);
    logic [31:0] documents;
    pclk_cycles(24);
    apb_read(REG_DOCUMENTS, documents);
    if (check && documents - documents_mark != growth) begin
      fail($sformatf("DOCUMENTS grew by %0d, from %0d to %0d, over %0d documents", documents - documents_mark,
                     documents_mark, documents, growth));
    end
    documents_mark = documents;
  endtask

  // register checks

  task automatic counters(input logic [31:0] documents, input logic [31:0] events,
                          input logic [31:0] lookups, input logic [31:0] inserts);
    pclk_cycles(24);
    apb_expect(REG_DOCUMENTS, documents);
    apb_expect(REG_EVENTS, events);
    apb_expect(REG_LOOKUPS, lookups);
    apb_expect(REG_INSERTS, inserts);
  endtask

  task automatic error_check(input bit clear, input logic [31:0] bits);
    pclk_cycles(24);
    apb_expect(REG_ERROR, bits, "(sticky error classes)");
    if (clear) begin
      apb_write(REG_ERROR, bits);
      apb_expect(REG_ERROR, 32'h0, "after clearing");
    end
  endtask

  task automatic irq_expect(input bit want, input string why);
    pclk_cycles(2);
    if (irq !== want) begin
      fail($sformatf("irq is %b, expected %b %s", irq, want, why));
    end
  endtask

  task automatic registers(input logic [31:0] error_bits);
    logic [31:0] data;
    logic [31:0] previous_documents;
    logic [31:0] status;
    bit error;
    int bit_index = 0;
    logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};

    pclk_cycles(24);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE, "after a write");

    // CONFIG and IRQ_ENABLE
    apb_write(REG_CONFIG, 32'hFFFF_FFFF);
    apb_expect(REG_CONFIG, 32'h0000_00FF);
    apb_write(REG_CONFIG, 32'h0000_00A5);
    apb_expect(REG_CONFIG, 32'h0000_00A5);
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'h0000_FFFF);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    irq_expect(1'b0, "with IRQ_ENABLE clear");

    // ERROR, W1C, and irq
    apb_expect(REG_ERROR, error_bits, "(sticky error classes)");
    if (error_bits[15:0] == 16'h0) begin
      fail("the register check needs a recorded error");
    end
    while (!error_bits[bit_index]) begin
      bit_index++;
    end
    apb_write(REG_IRQ_ENABLE, 32'h1 << bit_index);
    irq_expect(1'b1, "with one recorded class enabled");
    apb_write(REG_IRQ_ENABLE, ~error_bits & 32'hFFFF);
    irq_expect(1'b0, "with only unrecorded classes enabled");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF);
    irq_expect(1'b1, "with every class enabled");
    apb_write(REG_ERROR, 32'h0);
    apb_expect(REG_ERROR, error_bits, "after writing zeros");
    apb_write(REG_ERROR, 32'h1 << bit_index);
    apb_expect(REG_ERROR, error_bits & ~(32'h1 << bit_index), "after clearing one class");
    irq_expect((error_bits & ~(32'h1 << bit_index)) != 0, "after clearing one class");
    apb_write(REG_ERROR, 32'hFFFF_FFFF);
    apb_expect(REG_ERROR, 32'h0, "after clearing every class");
    irq_expect(1'b0, "after clearing every class");
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // read-only counters ignore writes
    apb_read(REG_DOCUMENTS, previous_documents);
    apb_write(REG_DOCUMENTS, 32'hFFFF_FFFF);
    apb_expect(REG_DOCUMENTS, previous_documents, "after a write");

    // idle STATUS
    apb_read(REG_STATUS, status);
    if (status[2:0] !== 3'b100) begin
      fail($sformatf("idle STATUS reads %08h", status));
    end
    apb_write(REG_COMMAND, 32'h0);
    apb_read(REG_STATUS, status);
    if (status[STATUS_FLUSH_PENDING]) begin
      fail("COMMAND write of 0 set FLUSH_PENDING");
    end

    apb_expect(REG_COMMAND, 32'h0);

    // byte offsets within a word select the word
    apb_write(REG_CONFIG | 12'h3, 32'h0000_005C);
    apb_expect(REG_CONFIG | 12'h1, 32'h0000_005C);
    apb_expect(REG_ID | 12'h2, ID_VALUE);

    // unmapped offsets read 0, take no write, and answer pslverr
    foreach (unmapped[i]) begin
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error);
      if (error !== 1'b1) begin
        fail($sformatf("write of %s gave pslverr %b", register_name(unmapped[i]), error));
      end
      apb_access(1'b0, unmapped[i], 32'h0, data, error);
      if (data !== 32'h0 || error !== 1'b1) begin
        fail($sformatf("read of %s gave %08h, pslverr %b", register_name(unmapped[i]), data, error));
      end
    end
    apb_expect(REG_CONFIG, 32'h0000_005C, "after writes to unmapped offsets");
    apb_expect(REG_IRQ_ENABLE, 32'h0, "after writes to unmapped offsets");

    // a flush between documents, at once
    flush_request(1, NO_BEAT);
    flush_wait();
  endtask

  // plan

  function automatic logic [7:0] plan_op(int pc);
    return plan_mem[pc][63:56];
  endfunction

  function automatic int plan_a(int pc);
    return int'(plan_mem[pc][55:32]);
  endfunction

  function automatic logic [31:0] plan_b(int pc);
    return plan_mem[pc][31:0];
  endfunction

  function automatic int following_limit(int pc);
    for (int i = pc; i < MAX_PLAN; i++) begin
      if (plan_op(i) == OP_SEND) begin
        return int'(plan_b(i));
      end
      if (plan_op(i) != OP_DATA) begin
        break;
      end
    end
    return source_limit;
  endfunction

  int chardata_first = -1;
  int chardata_last = -1;
  int names_first = -1;
  int names_last = -1;
  int names_held = 0;

  task automatic run_plan();
    int pc = 1;
    logic [31:0] data [4];
    forever begin
      automatic logic [7:0] op = plan_op(pc);
      automatic int a = plan_a(pc);
      automatic logic [31:0] b = plan_b(pc);
      case (op)
        OP_SEND: source_limit = int'(b);
        OP_WAIT_SENT: wait_sent();
        OP_DRAIN: drain(int'(b));
        OP_IDLE: clk_cycles(int'(b));
        OP_SOURCE_MODE: begin
          gap_percent = a;
          gap_max = int'(b);
        end
        OP_SINK_MODE: begin
          sink_mode = a;
          sink_percent = int'(b);
          sink_run = 0;
        end
        OP_CONFIG: begin
          if (a != 0) begin
            apb_write(REG_CONFIG, 32'(random_below(256)));
            apb_write(REG_CONFIG, b);
            apb_expect(REG_CONFIG, b & 32'hFF, "right after two writes");
          end else begin
            apb_write(REG_CONFIG, b);
          end
        end
        OP_FLUSH: flush_request(a, b);
        OP_FLUSH_WAIT: flush_wait();
        OP_CORE_RESET, OP_APB_RESET, OP_BOTH_RESET: begin
          next_limit = following_limit(pc + 3);
          case (op)
            OP_CORE_RESET: core_reset(a, int'(b), int'(plan_b(pc + 1)), int'(plan_b(pc + 2)));
            OP_APB_RESET: apb_reset(a, int'(b), int'(plan_b(pc + 1)), int'(plan_b(pc + 2)));
            default: both_reset(a, int'(b), int'(plan_b(pc + 1)), int'(plan_b(pc + 2)));
          endcase
          pc += 2;
        end
        OP_COUNTERS: begin
          for (int i = 0; i < 4; i++) begin
            data[i] = plan_b(pc + 1 + i);
          end
          counters(data[0], data[1], data[2], data[3]);
          pc += 4;
        end
        OP_ERROR_CHECK: error_check(a != 0, b);
        OP_REGISTERS: registers(b);
        OP_FIGURE_CHARDATA: begin
          chardata_first = a;
          chardata_last = int'(b);
        end
        OP_FIGURE_NAMES: begin
          names_first = a;
          names_last = int'(b);

          // This step follows the drain after the section, so the held cycles of its last
          // windows, which come after its last acceptance, are all in the count.
          names_held = low_cycles(accept_cycle[a], cycle - 1);
        end
        OP_CORE_RESET_FLUSH: begin
          next_limit = following_limit(pc + 1);
          core_reset_flush();
        end
        OP_APB_RESET_FLUSH: apb_reset_flush();
        OP_HOLDS: holds_check(a, int'(b));
        OP_RESET_AFTER_END: reset_after_end(a, b);
        OP_APB_WRITE: apb_write(12'(a), b);
        OP_LATENCY: latency_group(a, int'(b));
        OP_LATENCY_CHECK: latency_check();
        OP_LATENCY_SPAN: begin
          latency_span(a, int'(b), int'(plan_b(pc + 1)), int'(plan_b(pc + 2)));
          pc += 2;
        end
        OP_DOCUMENTS: documents_growth(a != 0, b);
        OP_END: return;
        default: begin
          fail($sformatf("unknown plan step %02h at %0d", op, pc));
          return;
        end
      endcase
      pc++;
      if (pc >= MAX_PLAN) begin
        fail("plan without an end");
        return;
      end
    end
  endtask

  // vectors

  function automatic bit readable(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_vectors();
    int end_index = -1;
    int next_event = 0;
    if (!readable({stem, ".plan.hex"}) || !readable({stem, ".beats.hex"}) ||
        !readable({stem, ".events.hex"})) begin
      return 1'b0;
    end
    $readmemh({stem, ".plan.hex"}, plan_mem);
    if (plan_op(0) !== OP_HEADER) begin
      fail("plan does not start with its header");
      return 1'b0;
    end
    beat_count = plan_a(0);
    event_count = int'(plan_b(0));
    if (beat_count > MAX_BEATS || event_count > MAX_EVENTS) begin
      fail("vectors larger than the bench's memories");
      return 1'b0;
    end
    $readmemh({stem, ".beats.hex"}, beat_mem, 0, beat_count);
    $readmemh({stem, ".events.hex"}, event_mem, 0, event_count);
    for (int i = 1; i < MAX_PLAN; i++) begin
      if (plan_op(i) === OP_END) begin
        end_index = i;
        break;
      end
    end
    if (end_index < 0 || plan_a(end_index) != beat_count || int'(plan_b(end_index)) != event_count) begin
      fail("plan has no end matching its header");
      return 1'b0;
    end
    if (beat_mem[beat_count] !== '1 || event_mem[event_count] !== '1) begin
      fail("beat or event file is shorter than its plan says");
      return 1'b0;
    end
    for (int beat = 0; beat <= beat_count; beat++) begin
      while (next_event < event_count && int'(event_mem[next_event][95:64]) < beat) begin
        next_event++;
      end
      first_event_of_beat[beat] = next_event;
    end
    return 1'b1;
  endfunction

  // figures and verdict

  function automatic void report_figures();
    real bytes = 0.0;
    real slots = 0.0;
    longint span;
    if (chardata_first >= 0) begin
      for (int i = chardata_first; i <= chardata_last; i++) begin
        bytes += $countones(beat_mem[i][287:256]);
      end
      span = accept_cycle[chardata_last] - accept_cycle[chardata_first] + 1;
      $display("FIGURE chardata_bytes_per_cycle %0.3f", bytes / span);
      if (bytes / span < 32.0) begin
        fail("character data did not stream at 32 bytes a cycle");
      end
    end
    if (names_first >= 0) begin
      for (int i = names_first; i <= names_last; i++) begin
        slots += (beat_mem[i][303:296] > 1) ? real'(beat_mem[i][303:296]) : 1.0;
      end
      span = names_last - names_first + 1 + names_held;
      $display("FIGURE known_name_rate %0.3f", slots / span);
      if (slots / span < 1.0) begin
        fail("known names were looked up at less than one a cycle");
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE tag_latency_max_cycles %0d", tag_latency_max);
    end
    if (tag_latency_max > TAG_LATENCY_LIMIT) begin
      fail($sformatf("%0d tags over the latency limit, the worst at %0d cycles", late_tags,
                     tag_latency_max));
    end
    $display("FIGURE cycles %0d", cycle);
  endfunction

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (plan_done) begin
      report_figures();
    end
    $display("%0d of %0d events checked, %0d of %0d beats sent, %0d tags timed", expected_index,
             event_count, accepted, beat_count, tag_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic run();
    // power-on reset, from a falling edge so that it acts at once
    #(0.1);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(2 * PCLK_HALF_NS * 5);
    presetn = 1'b1;
    #(clk_period_ns * 3.3);
    rst_n = 1'b1;
    history_add(0);

    run_plan();

    // every expected event, and nothing more
    drain(64);
    if (accepted != beat_count) begin
      fail($sformatf("%0d of %0d beats sent", accepted, beat_count));
    end
    if (expected_index != event_count) begin
      fail($sformatf("%0d of %0d events received", expected_index, event_count));
    end

    // resets that the plans do not make
    if (test_name == "reset_core") begin
      long_core_reset();
    end
    if (test_name == "reset_both") begin
      scan_reset();
    end
    plan_done = 1'b1;
  endtask

  // watchdog, and an early end once failures pile up
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  initial begin
    wait (error_count >= MAX_ERRORS);
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vector_dir));
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", clk_period_ns) && clk_period_ns <= 0.0) begin
      clk_period_ns = 1.25;
    end
    stem = (test_name == "random" || test_name == "backpressure") ?
           $sformatf("%s/%s_%0d", vector_dir, test_name, seed) : {vector_dir, "/", test_name};
    program_random ^= seed * 32'h0101_0101;
    source_random ^= seed * 32'h0202_0202;
    sink_random ^= seed * 32'h0404_0404;
    $display("run %s, vectors %s, clk period %0.3f ns", test_name, stem, clk_period_ns);

    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(PCLK_HALF_NS) pclk = ~pclk;
      end
    join_none

    if (load_vectors()) begin
      run();
    end
    finish_bench();
  end

endmodule
