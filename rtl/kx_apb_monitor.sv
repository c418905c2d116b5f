// Counters and error collection of the APB block in the clk domain. Each
// request from the pclk domain is answered in one cycle: we latch the request
// word, snapshot the counters, collected errors and flush status into held
// registers, and toggle the acknowledge. A new flush sequence bit in a request
// raises flush_request for one cycle.
module kx_apb_monitor (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        presetn_sync,
  input  logic [15:0] err_pulse,
  input  logic [1:0]  doc_pulse,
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

  logic        running;
  logic        apb_running;

  logic [15:0] error_strobe;
  logic [1:0]  document_strobe;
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

  // The core reset reaches our registers only through this flop. rst_n_sync
  // asserts at any point of a cycle, so registers that took it directly could
  // clear an edge apart, and a snapshot between them would mix old and zero.
  always_ff @(posedge clk) begin
    running <= rst_n_sync;
  end

  // APB reset, seen from clk
  kx_sync #(
    .WIDTH (1)
  ) u_apb_reset_sync (
    .clk        (clk),
    .rst_n_sync (1'b1),
    .d          (presetn_sync),
    .q          (apb_running)
  );

  // input stage
  always_ff @(posedge clk) begin
    error_strobe <= err_pulse;
    document_strobe <= doc_pulse;
    event_step <= event_count;
    lookup_strobe <= lookup_pulse;
    insert_strobe <= insert_pulse;
    flush_pending_seen <= flush_pending;
    sweep_busy_seen <= sweep_busy;
  end

  // request from pclk
  kx_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk        (clk),
    .rst_n_sync (1'b1),
    .d          (request_toggle),
    .q          (request_seen)
  );

  // No handshake while either side is in reset. A core reset leaves the
  // acknowledge, the held registers and the collected errors as they are, so
  // the pclk side never sees an answer that we did not give. An APB reset
  // returns the acknowledge to idle while the pclk side copies nothing.
  assign handshake = running && apb_running && (request_seen != ack_toggle);

  always_ff @(posedge clk) begin
    if (!apb_running) begin
      ack_toggle <= 1'b0;
    end else if (handshake) begin
      ack_toggle <= request_seen;
    end
  end

  // engine id
  always_ff @(posedge clk) begin
    if (!running) begin
      request_latched <= 1'b0;
      cfg_engine_id <= '0;
    end else begin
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

  // counters
  always_ff @(posedge clk) begin
    if (!running) begin
      documents <= '0;
      events <= '0;
      lookups <= '0;
      inserts <= '0;
    end else begin
      documents <= documents + {30'd0, document_strobe};
      events <= events + {29'd0, event_step};
      lookups <= lookups + {31'd0, lookup_strobe};
      inserts <= inserts + {31'd0, insert_strobe};
    end
  end

  // Errors are collected through a core reset and go out with the first
  // handshake after it. Only an APB reset clears them, which also clears the
  // power-up state before the pclk side copies its first snapshot.
  always_ff @(posedge clk) begin
    if (!apb_running) begin
      error_collect <= '0;
    end else if (handshake) begin
      error_collect <= error_strobe;
    end else begin
      error_collect <= error_collect | error_strobe;
    end
  end

  // flush sequence
  assign adopt = adopt_next || latched_resync;
  assign flush_issue = request_latched && !adopt && (latched_flush_seq != flush_seq_seen);

  // flush_pending reaches us a cycle late through the input stage, so the
  // request and its delayed copy stand in for it until the core has raised it.
  assign flush_busy = flush_request || flush_request_delayed || flush_pending_seen;

  always_ff @(posedge clk) begin
    if (!running) begin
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

  // held snapshot, changed only where the acknowledge toggles
  always_ff @(posedge clk) begin
    if (handshake) begin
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
