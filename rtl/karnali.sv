// Karnali-XP XML engine
module karnali (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
  import kx_pkg::*;

  // resets
  logic rst_n_sync;
  logic presetn_sync;

  kx_reset_sync u_clk_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_sync)
  );

  kx_reset_sync u_pclk_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (presetn_sync)
  );

  // front stages stall on hold, and the port closes on port_hold
  logic hold;
  logic port_hold;
  logic front_clk;

  kx_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  // ingress
  logic         flush_request;
  logic         flush_pending;
  logic         sweep_start;
  logic         sweep_busy;
  logic         engine_idle;
  logic         window_valid;
  logic [255:0] window_data;
  logic [5:0]   window_bytes;
  logic         window_last;
  logic         window_legal;
  logic         ingress_busy;

  kx_ingress u_ingress (
    .clk           (clk),
    .front_clk     (front_clk),
    .rst_n_sync    (rst_n_sync),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .hold          (port_hold),
    .flush_request (flush_request),
    .engine_idle   (engine_idle),
    .sweep_busy    (sweep_busy),
    .sweep_start   (sweep_start),
    .flush_pending (flush_pending),
    .window_valid  (window_valid),
    .window_data   (window_data),
    .window_bytes  (window_bytes),
    .window_last   (window_last),
    .window_legal  (window_legal),
    .busy          (ingress_busy)
  );

  // classifier
  logic         class_valid;
  logic [255:0] class_data;
  logic [5:0]   class_bytes;
  logic         class_last;
  logic         class_legal;
  logic [3:0]   class_prev_state;
  logic [127:0] class_states;
  logic [31:0]  class_errors;
  logic         classify_busy;

  kx_classify u_classify (
    .front_clk        (front_clk),
    .rst_n_sync       (rst_n_sync),
    .window_valid     (window_valid),
    .window_data      (window_data),
    .window_bytes     (window_bytes),
    .window_last      (window_last),
    .window_legal     (window_legal),
    .class_valid      (class_valid),
    .class_data       (class_data),
    .class_bytes      (class_bytes),
    .class_last       (class_last),
    .class_legal      (class_legal),
    .class_prev_state (class_prev_state),
    .class_states     (class_states),
    .class_errors     (class_errors),
    .busy             (classify_busy)
  );

  // extractor
  slot_t slot;
  logic  insert_miss;
  logic  back_pressure;
  logic  extract_busy;

  kx_extract u_extract (
    .clk              (clk),
    .front_clk        (front_clk),
    .rst_n_sync       (rst_n_sync),
    .class_valid      (class_valid),
    .class_data       (class_data),
    .class_bytes      (class_bytes),
    .class_last       (class_last),
    .class_legal      (class_legal),
    .class_prev_state (class_prev_state),
    .class_states     (class_states),
    .class_errors     (class_errors),
    .insert_miss      (insert_miss),
    .back_pressure    (back_pressure),
    .hold             (hold),
    .port_hold        (port_hold),
    .slot             (slot),
    .busy             (extract_busy)
  );

  // symbol table
  token_t token;
  logic   symtab_busy;
  logic   lookup_pulse;
  logic   insert_pulse;

  kx_symtab u_symtab (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .slot         (slot),
    .sweep_start  (sweep_start),
    .token        (token),
    .insert_miss  (insert_miss),
    .sweep_busy   (sweep_busy),
    .busy         (symtab_busy),
    .lookup_pulse (lookup_pulse),
    .insert_pulse (insert_pulse)
  );

  // checker
  logic [7:0]   cfg_engine_id;
  logic [5:0]   event_free;
  logic [3:0]   event_valid;
  logic [255:0] event_data;
  logic         check_busy;
  logic [15:0]  err_pulse;
  logic [1:0]   doc_pulse;

  kx_check u_check (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .token         (token),
    .cfg_engine_id (cfg_engine_id),
    .event_free    (event_free),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .back_pressure (back_pressure),
    .busy          (check_busy),
    .err_pulse     (err_pulse),
    .doc_pulse     (doc_pulse)
  );

  assign engine_idle = ~(ingress_busy | classify_busy | extract_busy | symtab_busy | check_busy);

  // event port
  logic [2:0] event_count;
  logic       event_port_valid;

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
    .m_axis_tvalid (event_port_valid),
    .m_axis_tready (m_axis_tready)
  );

  // The reset synchronizer asserts asynchronously, so the event port goes quiet at once.
  assign m_axis_tvalid = event_port_valid & rst_n_sync;

  // registers and crossings
  kx_apb u_apb (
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

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
