// Checker: tag matching, attribute checks and namespace scope, token by token.
// Tokens wait in a queue, the first stage turns each into one or two operations, and the
// second stage executes an operation's value end and tag close against the bindings and
// the depth stack and forms its events, at most two a cycle into the event registers.
// It takes extra cycles for a declaration, its re-sent attributes, restores and slots with
// more events, and raises back_pressure while the queue or the event FIFO may run short.
module kx_check
  import kx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_sync,
  input  token_t       token,
  input  logic [7:0]   cfg_engine_id,
  input  logic [5:0]   event_free,
  output logic [1:0]   event_valid,
  output logic [127:0] event_data,
  output logic         back_pressure,
  output logic         busy,
  output logic [15:0]  err_pulse,
  output logic         doc_pulse
);

  // We stop the extractor at three queued tokens: five more may already be on the way.
  localparam logic [3:0] QUEUE_LIMIT = 4'd3;

  // token queue
  logic       head_valid;
  token_t     head;
  logic       head_pop;
  logic [3:0] queue_count;
  logic [3:0] queue_count_next;

  kx_check_queue u_queue (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .token      (token),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head       (head),
    .count      (queue_count),
    .count_next (queue_count_next)
  );

  // first stage
  logic        ready;
  logic        op_valid;
  logic        op_final;
  logic        op_doc_end;
  logic [15:0] op_errors;
  logic [31:0] op_window;
  logic [31:0] op_bytes;
  logic        op_dt;
  logic [31:0] op_dt_text;
  logic        op_v;
  logic        op_v_decl;
  logic        op_v_hp;
  logic [9:0]  op_v_prefix;
  logic [9:0]  op_v_local;
  logic [4:0]  op_v_index;
  logic        op_v_buffered;
  logic [9:0]  op_v_key;
  logic [9:0]  op_v_uri;
  logic        op_v_ok;
  logic [5:0]  op_v_flags;
  logic [7:0]  op_v_edepth;
  logic [7:0]  op_v_bdepth;
  logic        op_v_r;
  logic [15:0] op_v_s;
  logic [15:0] op_v_pk;
  logic        op_v_pk_any;
  logic        op_c;
  logic [1:0]  op_c_kind;
  logic        op_c_ok;
  logic        op_c_start;
  logic        op_c_hp;
  logic [9:0]  op_c_prefix;
  logic [9:0]  op_c_local;
  logic        op_c_long;
  logic [31:0] op_c_text;
  logic [4:0]  op_c_count;
  logic [7:0]  op_c_edepth;
  logic        op_c_push;
  logic        op_c_pop;
  logic        op_c_scope;
  logic [7:0]  op_c_scope_depth;
  logic [7:0]  op_c_addr;
  logic        op_c_refill;
  logic        op_c_underflow;

  kx_check_front u_front (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .head_valid       (head_valid),
    .head             (head),
    .ready            (ready),
    .pop              (head_pop),
    .op_valid         (op_valid),
    .op_final         (op_final),
    .op_doc_end       (op_doc_end),
    .op_errors        (op_errors),
    .op_window        (op_window),
    .op_bytes         (op_bytes),
    .op_dt            (op_dt),
    .op_dt_text       (op_dt_text),
    .op_v             (op_v),
    .op_v_decl        (op_v_decl),
    .op_v_hp          (op_v_hp),
    .op_v_prefix      (op_v_prefix),
    .op_v_local       (op_v_local),
    .op_v_index       (op_v_index),
    .op_v_buffered    (op_v_buffered),
    .op_v_key         (op_v_key),
    .op_v_uri         (op_v_uri),
    .op_v_ok          (op_v_ok),
    .op_v_flags       (op_v_flags),
    .op_v_edepth      (op_v_edepth),
    .op_v_bdepth      (op_v_bdepth),
    .op_v_r           (op_v_r),
    .op_v_s           (op_v_s),
    .op_v_pk          (op_v_pk),
    .op_v_pk_any      (op_v_pk_any),
    .op_c             (op_c),
    .op_c_kind        (op_c_kind),
    .op_c_ok          (op_c_ok),
    .op_c_start       (op_c_start),
    .op_c_hp          (op_c_hp),
    .op_c_prefix      (op_c_prefix),
    .op_c_local       (op_c_local),
    .op_c_long        (op_c_long),
    .op_c_text        (op_c_text),
    .op_c_count       (op_c_count),
    .op_c_edepth      (op_c_edepth),
    .op_c_push        (op_c_push),
    .op_c_pop         (op_c_pop),
    .op_c_scope       (op_c_scope),
    .op_c_scope_depth (op_c_scope_depth),
    .op_c_addr        (op_c_addr),
    .op_c_refill      (op_c_refill),
    .op_c_underflow   (op_c_underflow)
  );

  // progress through the operation
  logic        v_done;
  logic        ct_done;
  logic        c_done;
  logic        dt_done;
  logic        e_done;
  logic        credit_ok;
  logic        restore_busy;
  logic        stale_any;
  logic        resend_one;
  logic        resend_two;
  logic        go;
  logic        v_left;
  logic        c_left;
  logic        refresh_need;
  logic        decl_cycle;
  logic        resend_cycle;
  logic        refresh_cycle;
  logic        main_cycle;

  assign go = op_valid & credit_ok & ~restore_busy;
  assign v_left = op_v & ~v_done;
  assign c_left = op_c & ~c_done;
  assign refresh_need = c_left & op_c_start & stale_any;
  assign decl_cycle = v_left & op_v_decl;
  assign resend_cycle = ~decl_cycle & resend_one;
  assign refresh_cycle = ~decl_cycle & ~resend_one & ~v_left & refresh_need;
  assign main_cycle = ~decl_cycle & ~resend_one & ~refresh_cycle;

  // event placement in a main cycle
  logic       place_v;
  logic       place_ct;
  logic       c_exec;
  logic       place_c;
  logic       place_dt;
  logic       place_e;
  logic       place_f;
  logic       dt_left;
  logic       e_left;
  logic       barrier;
  logic [1:0] before_c;
  logic [1:0] before_dt;
  logic [1:0] before_e;
  logic [1:0] before_f;
  logic       retire;

  assign dt_left = op_final & op_dt & ~dt_done;
  assign e_left = op_final & ~e_done;
  assign place_v = v_left;
  assign place_ct = c_left & op_c_ok & op_c_long & ~ct_done;
  assign before_c = {1'b0, place_v} + {1'b0, place_ct};
  assign c_exec = c_left & ~refresh_need & (~op_c_ok | (before_c != 2'd2));
  assign place_c = c_exec & op_c_ok;
  assign barrier = c_left & ~c_exec;
  assign before_dt = before_c + {1'b0, place_c};
  assign place_dt = dt_left & ~barrier & (before_dt != 2'd2);
  assign before_e = before_dt + {1'b0, place_dt};
  assign place_e = e_left & ~barrier & ~(dt_left & ~place_dt) & (before_e != 2'd2);
  assign before_f = before_e + {1'b0, place_e};
  assign place_f = op_doc_end & op_final & ~barrier & ~(dt_left & ~place_dt) & ~(e_left & ~place_e) & (before_f != 2'd2);

  // An operation retires in a main cycle when at most two of its events are left.
  logic [2:0] events_left;

  assign events_left = {2'd0, v_left} + {2'd0, place_ct} + {2'd0, c_left & op_c_ok} + {2'd0, dt_left} +
                       {2'd0, e_left} + {2'd0, op_doc_end & op_final};
  // A declaration that can re-send nothing and ends its operation takes the ERROR slot beside it.
  logic decl_ready;
  logic decl_tail;
  logic place_e_decl;

  assign decl_tail = decl_cycle & decl_ready & ~op_v_pk_any & ~c_left & ~dt_left & ~(op_doc_end & op_final);
  assign place_e_decl = decl_tail & e_left;
  assign retire = (main_cycle & ~refresh_need & (events_left <= 3'd2)) | decl_tail;
  assign ready = ~op_valid | (go & retire);

  // execution
  logic v_go;
  logic decl_check;
  logic decl_go;
  logic c_go;
  logic refresh_go;
  logic resend_go;
  logic clear_document;

  assign v_go = go & ((decl_cycle & decl_ready) | (main_cycle & place_v));
  assign decl_check = go & decl_cycle & ~decl_ready;
  assign decl_go = go & decl_cycle & decl_ready;
  assign c_go = go & main_cycle & c_exec;
  assign refresh_go = go & refresh_cycle;
  assign resend_go = go & resend_cycle;
  assign clear_document = go & retire & op_doc_end;

  // scope
  logic [9:0]  port_uri;
  logic        port_bound;
  logic        accept;
  logic        ns_overflow;
  logic [9:0]  close_key;
  logic [9:0]  close_uri;
  logic        close_bound;
  logic [6:0]  log_base;
  logic [27:0] top;
  logic [9:0]  refresh_prefix;
  logic        scope_busy;

  // A refresh only runs while a start tag's close waits for it, so the close port serves it.
  assign close_key = (stale_any & op_c_start) ? refresh_prefix : op_c_hp ? op_c_prefix : NO_ID;

  kx_check_scope u_scope (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .clear        (clear_document),
    .v_key        (op_v_key),
    .v_uri        (port_uri),
    .v_bound      (port_bound),
    .decl_check   (decl_check),
    .decl_go      (decl_go),
    .decl_ready   (decl_ready),
    .decl_ok      (op_v_ok),
    .decl_uri     (op_v_uri),
    .decl_depth   (op_v_bdepth),
    .accept       (accept),
    .overflow     (ns_overflow),
    .c_key        (close_key),
    .c_uri        (close_uri),
    .c_bound      (close_bound),
    .close_go     (c_go),
    .pop_go       (c_go & op_c_scope),
    .pop_depth    (op_c_scope_depth),
    .pop_base     (op_c_pop ? top[6:0] : log_base),
    .pop_waiting  (op_valid & op_c_scope & ~c_done),
    .log_base     (log_base),
    .restore_busy (restore_busy),
    .busy         (scope_busy)
  );

  // depth stack
  kx_check_stack u_stack (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .write_waiting (op_valid & op_c_push & ~c_done),
    .read_waiting  (op_valid & op_c_refill & ~c_done),
    .addr          (op_c_addr),
    .entry         ({op_c_hp, op_c_prefix, op_c_local, log_base}),
    .push_go       (c_go & op_c_push),
    .pop_go        (c_go & op_c_pop),
    .top           (top)
  );

  logic mismatch;

  assign mismatch = (top[27] != op_c_hp) | (top[16:7] != op_c_local) | (op_c_hp & (top[26:17] != op_c_prefix));

  // resolution of the value's attribute and of the tag
  logic [9:0] attr_uri;
  logic       attr_unresolved;
  logic [9:0] tag_uri;
  logic       tag_unresolved;

  assign attr_uri = (~op_v_hp | (op_v_prefix == NO_ID)) ? NO_ID : port_uri;
  assign attr_unresolved = op_v_hp & ((op_v_prefix == NO_ID) | ~port_bound);
  assign tag_uri = (op_c_hp & (op_c_prefix == NO_ID)) ? NO_ID : close_uri;
  assign tag_unresolved = op_c_hp & ((op_c_prefix == NO_ID) | ~close_bound);

  // attribute buffer
  logic       unbound_held;
  logic       duplicate_held;
  logic       late_unbound;
  logic       late_duplicate;
  logic [3:0] resend_first;
  logic [3:0] resend_second;
  logic [9:0] resend_first_local;
  logic [9:0] resend_second_local;

  kx_check_attrs u_attrs (
    .clk                 (clk),
    .rst_n_sync          (rst_n_sync),
    .clear               (clear_document | (c_go & (op_c_kind != CLOSE_END))),
    .step                (go),
    .arrive              (v_go & op_v_buffered),
    .arrive_slot         (op_v_index[3:0]),
    .arrive_r            (op_v_r),
    .arrive_prefix       (op_v_prefix),
    .arrive_local        (op_v_local),
    .arrive_s            (op_v_s),
    .arrive_uri          (attr_uri),
    .arrive_bound        (port_bound),
    .close_check         (c_go & op_c_start),
    .declared            (accept),
    .declared_entries    (op_v_pk),
    .declared_uri        (op_v_uri),
    .refresh             (refresh_go),
    .refresh_uri         (close_uri),
    .refresh_bound       (close_bound),
    .mark_stale          (c_go & op_c_pop),
    .resend_take         (resend_go ? {resend_two, ~resend_two} : 2'd0),
    .unbound_held        (unbound_held),
    .duplicate_held      (duplicate_held),
    .late_unbound        (late_unbound),
    .late_duplicate      (late_duplicate),
    .stale_any           (stale_any),
    .refresh_prefix      (refresh_prefix),
    .resend_one          (resend_one),
    .resend_two          (resend_two),
    .resend_first        (resend_first),
    .resend_second       (resend_second),
    .resend_first_local  (resend_first_local),
    .resend_second_local (resend_second_local)
  );

  // errors
  // An attribute whose value ends with its tag's '>' fills both slots with the tag, so the
  // tag's ERROR leaves a cycle later at the earliest; its own part of the checks comes from
  // the attribute buffer then, as the late errors.
  logic [15:0] err_acc;
  logic [15:0] late_errors;
  logic [15:0] doc_errors;
  logic [15:0] close_errors;
  logic [15:0] slot_errors;
  logic        errors_held;
  logic        errors_present;

  always_comb begin
    late_errors = '0;
    late_errors[ERR_UNBOUND] = late_unbound;
    late_errors[ERR_DUP_EXPANDED] = late_duplicate;
    close_errors = '0;
    close_errors[ERR_NS_OVERFLOW] = decl_go & ns_overflow;
    close_errors[ERR_UNBOUND] = c_go & op_c_start & (unbound_held | (tag_unresolved & (op_c_prefix != NO_ID)));
    close_errors[ERR_DUP_EXPANDED] = c_go & op_c_start & duplicate_held;
    close_errors[ERR_MISMATCH] = c_go & op_c_pop & mismatch;
  end

  assign slot_errors = err_acc | late_errors | op_errors | close_errors;
  assign errors_held = (err_acc | late_errors | op_errors) != 16'd0;
  assign errors_present = slot_errors != 16'd0;

  // events
  logic [63:0] attr_event;
  logic [63:0] decl_event;
  logic [63:0] resend_first_event;
  logic [63:0] resend_second_event;
  logic [63:0] close_text_event;
  logic [63:0] close_event;
  logic [63:0] doc_text_event;
  logic [63:0] error_event;
  logic [63:0] doc_end_event;
  logic [7:0]  close_text;

  assign attr_event = {EV_ATTR, op_v_local, op_v_hp ? op_v_prefix : NO_ID, attr_uri, 8'd0, op_v_index,
                       1'b0, attr_unresolved, op_v_hp, op_v_edepth, 6'd0};
  assign decl_event = {EV_NSDECL, op_v_key, 10'd0, op_v_uri, 8'd0, op_v_index, op_v_flags[5:4], ~accept,
                       op_v_edepth, op_v_flags[3:0], 2'd0};
  assign resend_first_event = {EV_ATTR, resend_first_local, op_v_key, op_v_uri, 8'd0, 1'b0, resend_first,
                               1'b1, 1'b0, 1'b1, op_v_edepth, 6'd0};
  assign resend_second_event = {EV_ATTR, resend_second_local, op_v_key, op_v_uri, 8'd0, 1'b0, resend_second,
                                1'b1, 1'b0, 1'b1, op_v_edepth, 6'd0};
  assign close_text = op_c_long ? 8'd0 : op_c_text[7:0];
  assign close_text_event = {EV_TEXT, op_c_text, 28'd0};
  assign close_event = (op_c_kind == CLOSE_END) ?
                       {EV_END, op_c_local, op_c_hp ? op_c_prefix : NO_ID, tag_uri, close_text, 5'd0, 1'b0,
                        tag_unresolved, op_c_hp, op_c_edepth, mismatch & op_c_pop, op_c_underflow, 4'd0} :
                       {EV_START, op_c_local, op_c_hp ? op_c_prefix : NO_ID, tag_uri, close_text, op_c_count,
                        op_c_kind == CLOSE_EMPTY, tag_unresolved, op_c_hp, op_c_edepth, 6'd0};
  assign doc_text_event = {EV_TEXT, op_dt_text, 28'd0};
  assign error_event = {EV_ERROR, slot_errors, op_window, 12'd0};
  assign doc_end_event = {EV_DOC_END, cfg_engine_id, op_bytes, 4'd0, doc_errors | slot_errors};

  // slots
  logic        first_c;
  logic        first_dt;
  logic        first_e;
  logic        first_f;
  logic        second_ct;
  logic        second_c;
  logic        second_dt;
  logic        second_e;
  logic        second_f;
  logic        shift_f;
  logic [63:0] main_first;
  logic [63:0] main_second;
  logic        main_first_valid;
  logic        main_second_valid;
  logic [1:0]  next_valid;
  logic [63:0] next_first;
  logic [63:0] next_second;
  logic [1:0]  planned;

  assign first_c = place_c & (before_c == 2'd0);
  assign first_dt = place_dt & (before_dt == 2'd0);
  assign first_e = place_e & (before_e == 2'd0);
  assign first_f = place_f & (before_f == 2'd0);
  assign second_ct = place_ct & place_v;
  assign second_c = place_c & (before_c == 2'd1);
  assign second_dt = place_dt & (before_dt == 2'd1);
  assign second_e = place_e & (before_e == 2'd1);
  assign second_f = place_f & (before_f == 2'd1);

  // An absent ERROR in the first slot lets DOC_END move up; nothing executes before it.
  assign shift_f = first_e & ~errors_held;

  always_comb begin
    main_first = doc_end_event;
    if (place_v) begin
      main_first = attr_event;
    end else if (place_ct) begin
      main_first = close_text_event;
    end else if (first_c) begin
      main_first = close_event;
    end else if (first_dt) begin
      main_first = doc_text_event;
    end else if (first_e & errors_held) begin
      main_first = error_event;
    end
  end

  always_comb begin
    main_second = doc_end_event;
    if (second_ct) begin
      main_second = close_text_event;
    end else if (second_c) begin
      main_second = close_event;
    end else if (second_dt) begin
      main_second = doc_text_event;
    end else if (second_e) begin
      main_second = error_event;
    end
  end

  assign main_first_valid = place_v | place_ct | first_c | first_dt | (first_e & (errors_held | second_f)) | first_f;
  assign main_second_valid = second_ct | second_c | second_dt | (second_e & errors_present) | (second_f & ~shift_f);

  always_comb begin
    next_valid = 2'b00;
    next_first = main_first;
    next_second = main_second;
    planned = 2'd0;
    if (decl_cycle) begin
      next_valid = {place_e_decl & errors_present, decl_ready};
      next_first = decl_event;
      next_second = error_event;
      planned = {1'b0, decl_ready} + {1'b0, place_e_decl};
    end else if (resend_cycle) begin
      next_valid = {resend_two, 1'b1};
      next_first = resend_first_event;
      next_second = resend_second_event;
      planned = resend_two ? 2'd2 : 2'd1;
    end else if (main_cycle) begin
      next_valid = {main_second_valid, main_first_valid};
      planned = {1'b0, place_v} + {1'b0, place_ct} + {1'b0, place_c} + {1'b0, place_dt} + {1'b0, place_e} + {1'b0, place_f};
    end
  end

  // progress
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      v_done <= 1'b0;
      ct_done <= 1'b0;
      c_done <= 1'b0;
      dt_done <= 1'b0;
      e_done <= 1'b0;
    end else if (ready) begin
      v_done <= 1'b0;
      ct_done <= 1'b0;
      c_done <= 1'b0;
      dt_done <= 1'b0;
      e_done <= 1'b0;
    end else if (go) begin
      v_done <= v_done | v_go;
      ct_done <= ct_done | (main_cycle & place_ct);
      c_done <= c_done | c_go;
      dt_done <= dt_done | (main_cycle & place_dt);
      e_done <= e_done | (main_cycle & place_e) | place_e_decl;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      err_acc <= '0;
      doc_errors <= '0;
    end else if (go) begin
      if (retire & op_final) begin
        err_acc <= '0;
      end else if (retire) begin
        err_acc <= err_acc | late_errors | op_errors | close_errors;
      end else begin
        err_acc <= err_acc | late_errors | close_errors;
      end
      if (retire & op_doc_end) begin
        doc_errors <= '0;
      end else if (retire & op_final) begin
        doc_errors <= doc_errors | slot_errors;
      end
    end
  end

  // event registers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      event_valid <= 2'b00;
      err_pulse <= '0;
      doc_pulse <= 1'b0;
    end else begin
      event_valid <= go ? next_valid : 2'b00;
      err_pulse <= (go & ((main_cycle & place_e) | place_e_decl)) ? slot_errors : 16'd0;
      doc_pulse <= go & main_cycle & place_f;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      event_data <= {next_second, next_first};
    end
  end

  // event credit
  // We count every event that may still reach the FIFO: the ones in the event registers now
  // and the ones planned this cycle, with an ERROR counted whether or not it is sent.
  logic [1:0]        in_flight;
  logic signed [7:0] credit_left;
  logic              credit_ok_next;

  assign in_flight = {1'b0, event_valid[0]} + {1'b0, event_valid[1]};
  assign credit_left = $signed({2'b00, event_free}) - $signed({6'd0, in_flight}) - $signed({6'd0, go ? planned : 2'd0});
  assign credit_ok_next = credit_left >= 8'sd2;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_ok <= 1'b0;
      back_pressure <= 1'b1;
    end else begin
      credit_ok <= credit_ok_next;
      back_pressure <= (queue_count_next >= QUEUE_LIMIT) | ~credit_ok_next;
    end
  end

  assign busy = (queue_count != 4'd0) | op_valid | scope_busy | (event_valid != 2'b00);

endmodule
