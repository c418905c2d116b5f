// Counters and error collection of the APB block in the clk domain. Each
// request from the pclk domain is answered in one cycle: we latch the request
// word, snapshot the counters, collected errors and flush status into held
// registers, and toggle the acknowledge. A new flush sequence bit in a request
// raises flush_request for one cycle.
module kx_apb_monitor (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic [15:0] err_pulse,
  input  logic        doc_pulse,
  input  logic [2:0]  event_count,
  input  logic        lookup_pulse,
  input  logic        insert_pulse,
  input  logic        flush_pending,
  input  logic        sweep_busy,
  output logic [7:0]  cfg_engine_id,
  output logic        flush_request,

  input  logic        request_toggle,
  input  logic [7:0]  request_engine_id,
  input  logic        request_flush_seq,
  input  logic        request_resync,

  output logic        ack_toggle,
  output logic [15:0] held_errors,
  output logic [31:0] held_documents,
  output logic [31:0] held_events,
  output logic [31:0] held_lookups,
  output logic [31:0] held_inserts,
  output logic        held_flush_busy,
  output logic        held_sweep_busy,
  output logic        held_done_seq
);

  logic [15:0] error_strobe;
  logic        document_strobe;
  logic [2:0]  event_step;
  logic        lookup_strobe;
  logic        insert_strobe;
  logic        flush_pending_seen;
  logic        sweep_busy_seen;

  logic [15:0] error_collect;
  logic [31:0] documents;
  logic [31:0] events;
  logic [31:0] lookups;
  logic [31:0] inserts;

  logic        request_seen;
  logic        handshake;
  logic        request_latched;
  logic        latched_flush_seq;
  logic        latched_resync;

  logic        adopt_next;
  logic        adopt;
  logic        flush_seq_seen;
  logic        flush_issue;
  logic        flush_request_delayed;
  logic        flush_busy;
  logic        done_seq;

  // input stage
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      error_strobe <= '0;
      document_strobe <= 1'b0;
      event_step <= '0;
      lookup_strobe <= 1'b0;
      insert_strobe <= 1'b0;
      flush_pending_seen <= 1'b0;
      sweep_busy_seen <= 1'b0;
    end else begin
      error_strobe <= err_pulse;
      document_strobe <= doc_pulse;
      event_step <= event_count;
      lookup_strobe <= lookup_pulse;
      insert_strobe <= insert_pulse;
      flush_pending_seen <= flush_pending;
      sweep_busy_seen <= sweep_busy;
    end
  end

  // request from pclk
  kx_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .d          (request_toggle),
    .q          (request_seen)
  );

  assign handshake = request_seen != ack_toggle;

  // acknowledge and engine id
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ack_toggle <= 1'b0;
      request_latched <= 1'b0;
      cfg_engine_id <= '0;
    end else begin
      ack_toggle <= request_seen;
      request_latched <= handshake;
      if (handshake) begin
        cfg_engine_id <= request_engine_id;
      end
    end
  end

  // request word
  always_ff @(posedge clk) begin
    if (handshake) begin
      latched_flush_seq <= request_flush_seq;
      latched_resync <= request_resync;
    end
  end

  // counters and error collection
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      documents <= '0;
      events <= '0;
      lookups <= '0;
      inserts <= '0;
      error_collect <= '0;
    end else begin
      documents <= documents + {31'd0, document_strobe};
      events <= events + {29'd0, event_step};
      lookups <= lookups + {31'd0, lookup_strobe};
      inserts <= inserts + {31'd0, insert_strobe};
      if (handshake) begin
        error_collect <= error_strobe;
      end else begin
        error_collect <= error_collect | error_strobe;
      end
    end
  end

  // flush sequence
  assign adopt = adopt_next || latched_resync;
  assign flush_issue = request_latched && !adopt && (latched_flush_seq != flush_seq_seen);

  // flush_pending reaches us a cycle late through the input stage, so the
  // request and its delayed copy stand in for it until the core has raised it.
  assign flush_busy = flush_request || flush_request_delayed || flush_pending_seen;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      adopt_next <= 1'b1;
      flush_seq_seen <= 1'b0;
      flush_request <= 1'b0;
      flush_request_delayed <= 1'b0;
      done_seq <= 1'b0;
    end else begin
      if (request_latched) begin
        adopt_next <= 1'b0;
        flush_seq_seen <= latched_flush_seq;
      end
      flush_request <= flush_issue;
      flush_request_delayed <= flush_request;
      if (!flush_busy) begin
        done_seq <= flush_seq_seen;
      end
    end
  end

  // The held registers clear with rst_n. A clk reset can let the pclk side
  // take them without a new snapshot, and it must then find reset values, not
  // old errors and counts.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      held_errors <= '0;
      held_documents <= '0;
      held_events <= '0;
      held_lookups <= '0;
      held_inserts <= '0;
      held_flush_busy <= 1'b0;
      held_sweep_busy <= 1'b0;
      held_done_seq <= 1'b0;
    end else if (handshake) begin
      held_errors <= error_collect;
      held_documents <= documents;
      held_events <= events;
      held_lookups <= lookups;
      held_inserts <= inserts;
      held_flush_busy <= flush_busy;
      held_sweep_busy <= sweep_busy_seen;
      held_done_seq <= done_seq;
    end
  end

endmodule
