// APB registers of karnali in the pclk domain. We keep one request to the clk
// domain in flight at all times: it carries CONFIG and the flush sequence bit
// down, and its acknowledge brings back a snapshot of errors, counters and
// status that we copy into the readable registers before sending the next one.
module kx_apb_registers (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        request_toggle,
  output logic [7:0]  request_engine_id,
  output logic        request_flush_seq,
  output logic        request_resync,

  input  logic        ack_toggle,
  input  logic [15:0] held_errors,
  input  logic [31:0] held_documents,
  input  logic [31:0] held_events,
  input  logic [31:0] held_lookups,
  input  logic [31:0] held_inserts,
  input  logic        held_flush_busy,
  input  logic        held_sweep_busy,
  input  logic        held_done_seq
);

  localparam logic [31:0] ID_VALUE = 32'h4B58_0100;

  // offsets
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

  localparam int STALL_BITS = 4;

  logic [9:0]  word;
  logic        access_done;
  logic        response_load;
  logic        write_access;
  logic        write_config;
  logic        write_command;
  logic        write_error;
  logic        write_irq_enable;

  logic [7:0]  config_engine_id;
  logic [15:0] irq_enable;
  logic [15:0] error;
  logic [15:0] arrived_errors;
  logic [15:0] cleared_errors;
  logic [31:0] documents;
  logic [31:0] events;
  logic [31:0] lookups;
  logic [31:0] inserts;
  logic        sweep_busy;
  logic        link_up;

  logic        running;
  logic        ack_seen;
  logic        started;
  logic        link_idle;
  logic        copy_snapshot;
  logic [STALL_BITS-1:0] stall_cycles;

  logic        flush_asked;
  logic        flush_wanted;
  logic        flush_send;
  logic        flush_outstanding;
  logic        flush_done;
  logic        flush_pending_status;

  logic [31:0] read_data;
  logic        address_valid;

  // The APB reset reaches our registers only through this flop, so that they
  // all clear at the same edge. presetn_sync itself asserts at any point of a
  // cycle and drives only the port gates below.
  always_ff @(posedge pclk) begin
    running <= presetn_sync;
  end

  // bus decode
  assign word = apb_paddr[11:2];
  assign access_done = apb_psel && apb_penable && running;
  assign response_load = apb_psel && !access_done;
  assign write_access = access_done && apb_pwrite;
  assign write_config = write_access && (word == OFFSET_CONFIG[11:2]);
  assign write_command = write_access && (word == OFFSET_COMMAND[11:2]);
  assign write_error = write_access && (word == OFFSET_ERROR[11:2]);
  assign write_irq_enable = write_access && (word == OFFSET_IRQ_ENABLE[11:2]);

  // acknowledge from clk
  kx_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk        (pclk),
    .rst_n_sync (1'b1),
    .d          (ack_toggle),
    .q          (ack_seen)
  );

  // handshake state
  assign link_idle = running && (ack_seen == request_toggle);
  assign copy_snapshot = link_idle && started;

  // request toggle
  always_ff @(posedge pclk) begin
    if (!running) begin
      request_toggle <= 1'b0;
      started <= 1'b0;
    end else if (link_idle) begin
      request_toggle <= ~request_toggle;
      started <= 1'b1;
    end
  end

  // The request word has no reset and loads only where the toggle changes. A
  // reset can take the toggle back to 0 without a load, and the clk side then
  // latches the same word once more.
  always_ff @(posedge pclk) begin
    if (link_idle) begin
      request_engine_id <= config_engine_id;
      request_flush_seq <= started && (request_flush_seq ^ flush_send);
      request_resync <= !started;
    end
  end

  // flush
  assign flush_asked = write_command && apb_pwdata[0];
  assign flush_send = copy_snapshot && (flush_wanted || flush_asked);
  assign flush_done = copy_snapshot && !held_flush_busy && (held_done_seq == request_flush_seq);
  assign flush_pending_status = flush_wanted || flush_outstanding;

  // A flush written before our first request after reset waits for the second
  // one, since the clk side adopts the sequence bit of a resync request
  // without flushing.
  always_ff @(posedge pclk) begin
    if (!running) begin
      flush_wanted <= 1'b0;
      flush_outstanding <= 1'b0;
    end else begin
      flush_wanted <= (flush_wanted || flush_asked) && !copy_snapshot;
      if (flush_send) begin
        flush_outstanding <= 1'b1;
      end else if (flush_done) begin
        flush_outstanding <= 1'b0;
      end
    end
  end

  // We cannot see a reset of the clk domain directly, so a request left
  // unanswered for 15 cycles (a round trip takes 3) drops LINK_UP.
  always_ff @(posedge pclk) begin
    if (!running) begin
      stall_cycles <= '0;
      link_up <= 1'b0;
    end else begin
      if (link_idle) begin
        stall_cycles <= '0;
      end else if (stall_cycles != '1) begin
        stall_cycles <= stall_cycles + 1'b1;
      end
      if (copy_snapshot) begin
        link_up <= 1'b1;
      end else if (stall_cycles == '1) begin
        link_up <= 1'b0;
      end
    end
  end

  // control registers
  always_ff @(posedge pclk) begin
    if (!running) begin
      config_engine_id <= '0;
      irq_enable <= '0;
    end else begin
      if (write_config) begin
        config_engine_id <= apb_pwdata[7:0];
      end
      if (write_irq_enable) begin
        irq_enable <= apb_pwdata[15:0];
      end
    end
  end

  // errors and irq
  assign arrived_errors = copy_snapshot ? held_errors : '0;
  assign cleared_errors = write_error ? apb_pwdata[15:0] : '0;

  // The synchronized reset asserts at once, so gating the output with it holds
  // irq low from the moment an APB reset arrives, before the register clears
  // through running (a register that starts high would otherwise show through
  // for up to two pclk periods).
  logic irq_held;

  always_ff @(posedge pclk) begin
    if (!running) begin
      error <= '0;
      irq_held <= 1'b0;
    end else begin
      error <= (error & ~cleared_errors) | arrived_errors;
      irq_held <= |(error & irq_enable);
    end
  end

  assign irq = irq_held & presetn_sync;

  // snapshot copies
  always_ff @(posedge pclk) begin
    if (!running) begin
      documents <= '0;
      events <= '0;
      lookups <= '0;
      inserts <= '0;
      sweep_busy <= 1'b0;
    end else if (copy_snapshot) begin
      documents <= held_documents;
      events <= held_events;
      lookups <= held_lookups;
      inserts <= held_inserts;
      sweep_busy <= held_sweep_busy;
    end
  end

  // read
  always_comb begin
    read_data = '0;
    address_valid = 1'b1;
    case (word)
      OFFSET_ID[11:2]: begin
        read_data = ID_VALUE;
      end
      OFFSET_CONFIG[11:2]: begin
        read_data[7:0] = config_engine_id;
      end
      OFFSET_COMMAND[11:2]: begin
        read_data = '0;
      end
      OFFSET_STATUS[11:2]: begin
        read_data[0] = flush_pending_status;
        read_data[1] = sweep_busy;
        read_data[2] = link_up;
      end
      OFFSET_ERROR[11:2]: begin
        read_data[15:0] = error;
      end
      OFFSET_IRQ_ENABLE[11:2]: begin
        read_data[15:0] = irq_enable;
      end
      OFFSET_DOCUMENTS[11:2]: begin
        read_data = documents;
      end
      OFFSET_EVENTS[11:2]: begin
        read_data = events;
      end
      OFFSET_LOOKUPS[11:2]: begin
        read_data = lookups;
      end
      OFFSET_INSERTS[11:2]: begin
        read_data = inserts;
      end
      default: begin
        address_valid = 1'b0;
      end
    endcase
  end

  // The 5 ns port budgets on both sides leave nothing for a path from pin to
  // pin, so every response comes from a register. We decode in the setup
  // phase, and pready rises one cycle after presetn_sync. The synchronized
  // reset also gates pready directly, because it is asserted asynchronously
  // and the port must refuse an access from the moment the reset arrives.
  assign apb_pready = running & presetn_sync;

  always_ff @(posedge pclk) begin
    apb_pslverr <= response_load && !address_valid;
  end

  always_ff @(posedge pclk) begin
    if (response_load && !apb_pwrite) begin
      apb_prdata <= read_data;
    end
  end

endmodule
