// APB block of karnali and the only place where pclk and clk meet. A single
// toggle handshake runs without pause: the pclk side holds a request word
// (CONFIG, flush sequence, resync) while its toggle crosses, and the clk side
// answers with a held snapshot of errors, counters and status. Each side sees
// the other's data only through the synchronized toggle, and the clk side sees
// an APB reset through a synchronizer of its own.
module kx_apb (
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

  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic [15:0] err_pulse,
  input  logic [1:0]  doc_pulse,
  input  logic [2:0]  event_count,
  input  logic        lookup_pulse,
  input  logic        insert_pulse,
  input  logic        flush_pending,
  input  logic        sweep_busy,
  output logic [7:0]  cfg_engine_id,
  output logic        flush_request
);

  // pclk to clk
  logic        request_toggle;
  logic [7:0]  request_engine_id;
  logic        request_flush_seq;
  logic        request_resync;

  // clk to pclk
  logic        ack_toggle;
  logic [15:0] held_errors;
  logic [31:0] held_documents;
  logic [31:0] held_events;
  logic [31:0] held_lookups;
  logic [31:0] held_inserts;
  logic        held_flush_busy;
  logic        held_sweep_busy;
  logic        held_done_seq;

  kx_apb_registers u_registers (
    .pclk              (pclk),
    .presetn_sync      (presetn_sync),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .request_toggle    (request_toggle),
    .request_engine_id (request_engine_id),
    .request_flush_seq (request_flush_seq),
    .request_resync    (request_resync),
    .ack_toggle        (ack_toggle),
    .held_errors       (held_errors),
    .held_documents    (held_documents),
    .held_events       (held_events),
    .held_lookups      (held_lookups),
    .held_inserts      (held_inserts),
    .held_flush_busy   (held_flush_busy),
    .held_sweep_busy   (held_sweep_busy),
    .held_done_seq     (held_done_seq)
  );

  kx_apb_monitor u_monitor (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .presetn_sync      (presetn_sync),
    .err_pulse         (err_pulse),
    .doc_pulse         (doc_pulse),
    .event_count       (event_count),
    .lookup_pulse      (lookup_pulse),
    .insert_pulse      (insert_pulse),
    .flush_pending     (flush_pending),
    .sweep_busy        (sweep_busy),
    .cfg_engine_id     (cfg_engine_id),
    .flush_request     (flush_request),
    .request_toggle    (request_toggle),
    .request_engine_id (request_engine_id),
    .request_flush_seq (request_flush_seq),
    .request_resync    (request_resync),
    .ack_toggle        (ack_toggle),
    .held_errors       (held_errors),
    .held_documents    (held_documents),
    .held_events       (held_events),
    .held_lookups      (held_lookups),
    .held_inserts      (held_inserts),
    .held_flush_busy   (held_flush_busy),
    .held_sweep_busy   (held_sweep_busy),
    .held_done_seq     (held_done_seq)
  );

endmodule
