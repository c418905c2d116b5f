// Checker: tag matching, attribute checks and namespace scope, token by token.
// Tokens wait in a queue, the first stage turns each into an operation, and the second
// stage executes the operation's value end and tag close, with a leading close or a second
// plain attribute when the token paired them, against the bindings and the depth stack and
// forms its events, at most four a cycle into the event registers. It takes extra cycles for
// a declaration, its re-sent attributes, restores, refreshes and operations with more
// events, and raises back_pressure while the queue or the event FIFO may run short.
module kx_check
  import kx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_sync,
  input  token_t       token,
  input  logic [7:0]   cfg_engine_id,
  input  logic [5:0]   event_free,
  output logic [3:0]   event_valid,
  output logic [255:0] event_data,
  output logic         back_pressure,
  output logic         busy,
  output logic [15:0]  err_pulse,
  output logic [1:0]   doc_pulse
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
  logic [7:0]  op_l_scope_depth;
  logic [7:0]  op_c_addr;
  logic        op_c_refill;
  logic        op_c_underflow;
  logic [9:0]  op_c_key;
  logic        op_c_mismatch;
  logic        op_l;
  logic        op_l_empty;
  logic        op_l_hp;
  logic [9:0]  op_l_prefix;
  logic [9:0]  op_l_local;
  logic [31:0] op_l_text;
  logic        op_l_long;
  logic [4:0]  op_l_count;
  logic        op_l_push;
  logic [9:0]  op_l_key;
  logic        op_l_end;
  logic        op_l_declared;
  logic        op_c_declared;
  logic [7:0]  op_stack_addr;
  logic [7:0]  op_third_addr;
  logic        op_third_deep;
  logic        op_two;
  logic        op_y;
  logic [9:0]  op_y_local;
  logic [4:0]  op_y_index;
  logic        op_four;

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
    .op_l_scope_depth (op_l_scope_depth),
    .op_c_addr        (op_c_addr),
    .op_c_refill      (op_c_refill),
    .op_c_underflow   (op_c_underflow),
    .op_c_key         (op_c_key),
    .op_c_mismatch    (op_c_mismatch),
    .op_l             (op_l),
    .op_l_empty       (op_l_empty),
    .op_l_hp          (op_l_hp),
    .op_l_prefix      (op_l_prefix),
    .op_l_local       (op_l_local),
    .op_l_text        (op_l_text),
    .op_l_long        (op_l_long),
    .op_l_count       (op_l_count),
    .op_l_push        (op_l_push),
    .op_l_key         (op_l_key),
    .op_l_end         (op_l_end),
    .op_l_declared    (op_l_declared),
    .op_c_declared    (op_c_declared),
    .op_stack_addr    (op_stack_addr),
    .op_third_addr    (op_third_addr),
    .op_third_deep    (op_third_deep),
    .op_two           (op_two),
    .op_y             (op_y),
    .op_y_local       (op_y_local),
    .op_y_index       (op_y_index),
    .op_four          (op_four)
  );

  // progress through the operation
  logic        v_done;
  logic        l_done;
  logic        ct_done;
  logic        c_done;
  logic        dt_done;
  logic        e_done;
  logic        credit_ok;
  logic        restore_busy;
  logic        stack_wait;
  logic        owed;
  logic        stale_any;
  logic        resend_one;
  logic        resend_two;
  logic        go;
  logic        v_left;
  logic        c_left;
  logic        refresh_need;
  logic        lead_first;
  logic [28:0] top;
  logic [28:0] second_now;
  logic        third_ok;
  logic        decl_cycle;
  logic        decl_close;
  logic        decl_ready;
  logic        resend_cycle;
  logic        refresh_cycle;
  logic        main_cycle;

  assign go = op_valid & credit_ok & ~restore_busy & ~stack_wait;
  assign v_left = op_v & ~v_done;
  assign c_left = op_c & ~c_done;
  // A leading end tag whose element declared runs alone in a main cycle of its own, so that
  // its scope is freed and restored before the close after it resolves. The flag comes from
  // the stack's top entry, which is the element that the end tag closes. Two end tags also
  // run one after the other when the stack has not kept the level under them.
  assign lead_first = op_l & op_l_end & ~l_done & (top[28] | (op_two & op_third_deep & ~third_ok));
  assign refresh_need = c_left & op_c_start & stale_any;
  // A declaration that re-sends nothing runs beside its own start tag's close, and the
  // close's resolution takes the new binding by forwarding. An empty-element tag keeps its
  // own cycle, because its scope would free the binding in the cycle that writes it.
  assign decl_close = v_left & op_v_decl & decl_ready & ~op_v_pk_any & c_left & op_c_start &
                      (op_c_kind == CLOSE_START) & ~stale_any;
  assign decl_cycle = v_left & op_v_decl & ~decl_close;
  assign resend_cycle = ~decl_cycle & resend_one;
  assign refresh_cycle = ~decl_cycle & ~resend_one & ~v_left & refresh_need;
  assign main_cycle = ~decl_cycle & ~resend_one & ~refresh_cycle;

  // event placement in a main cycle
  // The events of an operation in order: value end, text before the leading close, leading
  // close, second attribute, text before the close, close, text at document end, ERROR and
  // DOC_END. A paired token comes with at most four of them besides its ERROR, so it retires
  // in its first main cycle unless its leading end tag runs alone. An ERROR or a DOC_END owed
  // by the operation before takes the first lane.
  logic       place_v;
  logic       place_l;
  logic       place_lt;
  logic       place_y;
  logic       place_ct;
  logic       c_exec;
  logic       place_c;
  logic       place_dt;
  logic       place_e;
  logic       place_f;
  logic       dt_left;
  logic       e_left;
  logic       barrier;
  logic       late_wait;
  logic       owe;
  logic       owe_end;
  logic       end_owed;
  logic       lane_owed;
  logic [2:0] before_v;
  logic [2:0] before_lt;
  logic [2:0] before_l;
  logic [2:0] before_y;
  logic [2:0] before_ct;
  logic [2:0] before_c;
  logic [2:0] before_dt;
  logic [2:0] before_e;
  logic [2:0] before_f;
  logic       retire;

  assign lane_owed = owed | end_owed;
  assign dt_left = op_final & op_dt & ~dt_done;
  assign e_left = op_final & ~e_done;
  // At most three events come before a close, an owed event included, so the close always
  // has a lane and its execution never waits for the lane count.
  assign place_v = v_left;
  assign place_l = op_l & c_left & ~l_done & ~refresh_need;
  assign place_lt = place_l & op_l_long;
  assign place_y = op_y & ~c_done;
  assign place_ct = c_left & op_c_ok & op_c_long & ~ct_done;
  assign c_exec = c_left & ~refresh_need & ~lead_first;
  assign place_c = c_exec & op_c_ok;
  assign before_v = {2'd0, lane_owed};
  assign before_lt = {2'd0, lane_owed} + {2'd0, place_v};
  assign before_l = {2'd0, lane_owed} + {2'd0, place_v} + {2'd0, place_lt};
  assign before_y = {2'd0, lane_owed} + {2'd0, place_v} + {2'd0, place_lt} + {2'd0, place_l};
  assign before_ct = {2'd0, lane_owed} + {2'd0, place_v} + {2'd0, place_lt} + {2'd0, place_l} + {2'd0, place_y};
  assign before_c = {2'd0, lane_owed} + {2'd0, place_v} + {2'd0, place_lt} + {2'd0, place_l} + {2'd0, place_y} +
                    {2'd0, place_ct};
  assign barrier = c_left & ~c_exec;

  // A resolvable attribute that arrives beside a start tag's check is checked a cycle late,
  // so the ERROR waits for that cycle. Unless the document ends, the operation retires and
  // owes the ERROR, which leads the next cycle's lanes. A pair with four events owes its
  // ERROR in the same way, since the four take every lane.
  assign late_wait = place_v & op_v_buffered & op_v_r & c_exec & (op_c_start | op_l);
  assign before_dt = {2'd0, lane_owed} + {2'd0, place_v} + {2'd0, place_lt} + {2'd0, place_l} + {2'd0, place_y} +
                     {2'd0, place_ct} + {2'd0, place_c};
  assign place_dt = dt_left & ~barrier & (before_dt < 3'd4);
  assign before_e = before_dt + {2'd0, place_dt};
  assign place_e = e_left & ~barrier & ~(dt_left & ~place_dt) & ~late_wait & (before_e < 3'd4);
  assign before_f = before_e + {2'd0, place_e};
  assign place_f = op_doc_end & op_final & ~barrier & ~(dt_left & ~place_dt) & ~(e_left & ~place_e) & (before_f < 3'd4);
  assign owe = e_left & ~op_doc_end & ~barrier & ((late_wait & (before_e < 3'd4)) | (op_four & before_e[2]));
  // An operation at a document's end whose other events fill the lanes owes its DOC_END the same way.
  assign owe_end = op_doc_end & op_final & ~barrier & ~(dt_left & ~place_dt) &
                   ~(e_left & ~place_e) & ~place_f;

  // An operation retires in a main cycle that places all of its events.
  logic all_placed;

  assign all_placed = ~barrier & ~(dt_left & ~place_dt) & ~(e_left & ~place_e & ~owe) &
                      ~(op_doc_end & op_final & ~place_f & ~owe_end);
  // A declaration that can re-send nothing and ends its operation takes the ERROR slot beside it.
  logic decl_tail;
  logic place_e_decl;

  assign decl_tail = decl_cycle & decl_ready & ~op_v_pk_any & ~c_left & ~dt_left & ~(op_doc_end & op_final);
  assign place_e_decl = decl_tail & e_left;
  assign retire = (main_cycle & ~refresh_need & all_placed) | decl_tail;
  assign ready = ~op_valid | (go & retire);

  // execution
  logic v_go;
  logic lead_go;
  logic lead_pop_go;
  logic decl_check;
  logic decl_go;
  logic c_go;
  logic refresh_go;
  logic resend_go;
  logic clear_document;

  assign v_go = go & ((decl_cycle & decl_ready) | (main_cycle & place_v));
  assign decl_check = go & decl_cycle & ~decl_ready;
  assign decl_go = go & v_left & op_v_decl & decl_ready;
  assign c_go = go & main_cycle & c_exec;
  assign lead_go = go & main_cycle & place_l;
  assign lead_pop_go = lead_go & op_l_end;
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
  logic [6:0]  log_pointer;
  logic [9:0]  refresh_prefix;
  logic [9:0]  lead_port_uri;
  logic        lead_port_bound;
  logic        scope_busy;

  // A refresh only runs while a start tag's close waits for it, so the close port serves it.
  assign close_key = (stale_any & op_c_start) ? refresh_prefix : op_c_key;

  // An end tag popped beside a leading end tag closes the second level.
  logic        two_now;
  logic [28:0] close_entry;

  assign two_now = op_two & ~l_done & ~lead_first;
  assign close_entry = two_now ? second_now : top;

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
    .l_key        (op_l_key),
    .l_uri        (lead_port_uri),
    .l_bound      (lead_port_bound),
    .close_go     (c_go | lead_go),
    .pop_go       ((c_go & op_c_scope) | (lead_pop_go & lead_first)),
    .pop_depth    (lead_first ? op_l_scope_depth : op_c_scope_depth),
    .pop_base     ((op_c_pop | op_l_end) ? close_entry[6:0] : log_base),
    .pop_waiting  (op_valid & ((op_c_scope & ~c_done) | lead_first)),
    .log_base     (log_base),
    .log_pointer  (log_pointer),
    .restore_busy (restore_busy),
    .busy         (scope_busy)
  );

  // depth stack
  // After a leading close the log base has moved to the log pointer, so the close after it
  // records the pointer. A leading end tag and a start tag in one cycle replace the top.
  logic [28:0] upper_entry;
  logic [28:0] lower_entry;
  logic        replace_go;

  assign upper_entry = {op_c_declared, op_c_hp, op_c_prefix, op_c_local, op_l ? log_pointer : log_base};
  assign lower_entry = {op_l_declared, op_l_hp, op_l_prefix, op_l_local, log_base};
  assign replace_go = lead_pop_go & c_go & op_c_push;

  // An operation that leaves the stack alone may fetch its third level.
  logic stack_idle;

  assign stack_idle = ~op_c_push & ~op_l_push & ~op_c_pop & ~op_l_end & ~op_c_refill;

  kx_check_stack u_stack (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .write_waiting  (op_valid & (op_c_push | op_l_push) & ~c_done),
    .read_waiting   (op_valid & op_c_refill & ~c_done),
    .double_waiting (op_valid & op_c_push & op_l_push & ~c_done),
    .fetch_waiting  (op_valid & stack_idle & op_third_deep),
    .two_waiting    (op_valid & op_two & op_third_deep & ~l_done),
    .two            (op_valid & op_two),
    .addr           (op_stack_addr),
    .third_addr     (op_third_addr),
    .write_entry    (op_l_push ? lower_entry : upper_entry),
    .upper_addr     (op_c_addr),
    .upper          (upper_entry),
    .lower          (lower_entry),
    .upper_go       (c_go & op_c_push),
    .lower_go       (c_go & op_l_push),
    .keep_second    (replace_go),
    .pop_go         ((c_go & op_c_pop) | (lead_pop_go & ~replace_go)),
    .pop_two        (lead_pop_go & c_go & op_c_pop),
    .write_wait     (stack_wait),
    .third_ok       (third_ok),
    .top            (top),
    .second_now     (second_now)
  );

  logic mismatch;

  logic lead_mismatch;

  assign mismatch = (close_entry[27] != op_c_hp) | (close_entry[16:7] != op_c_local) |
                    (op_c_hp & (close_entry[26:17] != op_c_prefix));
  assign lead_mismatch = (top[27] != op_l_hp) | (top[16:7] != op_l_local) | (op_l_hp & (top[26:17] != op_l_prefix));

  // resolution of the value's attribute and of the tag
  logic       lead_start;

  assign lead_start = op_l & ~op_l_end;
  logic [9:0] attr_uri;
  logic       attr_unresolved;
  logic       forward;
  logic [9:0] close_uri_now;
  logic       close_bound_now;
  logic [9:0] tag_uri;
  logic       tag_unresolved;
  logic [9:0] lead_uri;
  logic       lead_unresolved;

  assign attr_uri = (~op_v_hp | (op_v_prefix == NO_ID)) ? NO_ID : port_uri;
  assign attr_unresolved = op_v_hp & ((op_v_prefix == NO_ID) | ~port_bound);
  assign forward = accept & (op_v_key == op_c_key);
  assign close_uri_now = forward ? op_v_uri : close_uri;
  assign close_bound_now = forward | close_bound;
  assign tag_uri = (op_c_hp & (op_c_prefix == NO_ID)) ? NO_ID : close_uri_now;
  assign tag_unresolved = op_c_hp & ((op_c_prefix == NO_ID) | ~close_bound_now);
  assign lead_uri = (op_l_hp & (op_l_prefix == NO_ID)) ? NO_ID : lead_port_uri;
  assign lead_unresolved = op_l_hp & ((op_l_prefix == NO_ID) | ~lead_port_bound);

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
    .clear               (clear_document | (c_go & ((op_c_kind != CLOSE_END) | lead_start))),
    .step                (go | owed),
    .arrive              (v_go & op_v_buffered),
    .arrive_slot         (op_v_index[3:0]),
    .arrive_r            (op_v_r),
    .arrive_prefix       (op_v_prefix),
    .arrive_local        (op_v_local),
    .arrive_s            (op_v_s),
    .arrive_uri          (attr_uri),
    .arrive_bound        (port_bound),
    .close_check         (c_go & (op_c_start | lead_start)),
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
  // The ERROR after a late check takes that attribute's part of the checks from the
  // attribute buffer, as the late errors.
  logic [15:0] err_acc;
  logic [15:0] late_errors;
  logic [15:0] doc_errors;
  logic [15:0] close_errors;
  logic [15:0] slot_errors;
  logic        errors_held;
  logic        errors_present;
  logic [15:0] late_op;
  logic [15:0] late_owed;
  logic [15:0] owed_errors;
  logic [31:0] owed_window;
  logic [15:0] owed_total;
  logic [15:0] doc_base;

  always_comb begin
    late_errors = '0;
    late_errors[ERR_UNBOUND] = late_unbound;
    late_errors[ERR_DUP_EXPANDED] = late_duplicate;
    close_errors = '0;
    close_errors[ERR_NS_OVERFLOW] = decl_go & ns_overflow;
    close_errors[ERR_UNBOUND] = c_go & ((op_c_start & (unbound_held | (tag_unresolved & (op_c_prefix != NO_ID)))) |
                                        (lead_start & (unbound_held | (lead_unresolved & (op_l_prefix != NO_ID)))));
    close_errors[ERR_DUP_EXPANDED] = c_go & (op_c_start | lead_start) & duplicate_held;
    close_errors[ERR_MISMATCH] = (c_go & ((op_c_pop & mismatch) | op_c_mismatch)) | (lead_pop_go & lead_mismatch);
  end

  assign late_op = owed ? 16'd0 : late_errors;
  assign late_owed = owed ? late_errors : 16'd0;
  assign owed_total = owed_errors | late_owed;
  // The errors of an owed DOC_END stay in doc_errors for its cycle, in which a new document starts.
  assign doc_base = end_owed ? 16'd0 : doc_errors;
  assign slot_errors = err_acc | late_op | op_errors | close_errors;
  assign errors_held = (err_acc | late_op | op_errors) != 16'd0;
  assign errors_present = slot_errors != 16'd0;

  // events
  logic [63:0] attr_event;
  logic [63:0] decl_event;
  logic [63:0] resend_first_event;
  logic [63:0] resend_second_event;
  logic [63:0] close_text_event;
  logic [63:0] close_event;
  logic [63:0] lead_event;
  logic [63:0] lead_text_event;
  logic [7:0]  lead_text;
  logic [63:0] second_attr_event;
  logic [63:0] doc_text_event;
  logic [63:0] error_event;
  logic [63:0] doc_end_event;
  logic [63:0] owed_event;
  logic [63:0] first_event;
  logic        first_valid;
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
                        tag_unresolved, op_c_hp, op_c_edepth, (mismatch & op_c_pop) | op_c_mismatch, op_c_underflow,
                        4'd0} :
                       {EV_START, op_c_local, op_c_hp ? op_c_prefix : NO_ID, tag_uri, close_text, op_c_count,
                        op_c_kind == CLOSE_EMPTY, tag_unresolved, op_c_hp, op_c_edepth, 6'd0};
  assign lead_text = op_l_long ? 8'd0 : op_l_text[7:0];
  assign lead_text_event = {EV_TEXT, op_l_text, 28'd0};
  assign lead_event = op_l_end ?
                      {EV_END, op_l_local, op_l_hp ? op_l_prefix : NO_ID, lead_uri, lead_text, 5'd0, 1'b0,
                       lead_unresolved, op_l_hp, op_v_bdepth, lead_mismatch, 5'd0} :
                      {EV_START, op_l_local, op_l_hp ? op_l_prefix : NO_ID, lead_uri, lead_text, op_l_count,
                       op_l_empty, lead_unresolved, op_l_hp, op_v_edepth, 6'd0};
  assign second_attr_event = {EV_ATTR, op_y_local, NO_ID, NO_ID, 8'd0, op_y_index, 3'd0, op_v_edepth, 6'd0};
  assign doc_text_event = {EV_TEXT, op_dt_text, 28'd0};
  assign error_event = {EV_ERROR, slot_errors, op_window, 12'd0};
  assign doc_end_event = {EV_DOC_END, cfg_engine_id, op_bytes, 4'd0, doc_base | late_owed | slot_errors};
  assign owed_event = {EV_ERROR, owed_total, owed_window, 12'd0};
  assign first_event = end_owed ? {EV_DOC_END, cfg_engine_id, owed_window, 4'd0, doc_errors | owed_errors} : owed_event;
  assign first_valid = end_owed | (owed & (owed_total != 16'd0));

  // lanes
  // A lane takes the event placed at its position. An ERROR that finds no errors leaves its
  // lane empty, and the event FIFO closes the gap.
  logic [9:0]        placed;
  logic [2:0]        position [10];
  logic [63:0]       candidate [10];
  logic [3:0]        main_valid;
  logic [63:0]       main_lane [4];
  logic [3:0]        next_valid;
  logic [255:0]      next_data;
  logic [2:0]        planned;

  assign placed = {place_lt & go, lane_owed, place_f & go, place_e & go, place_dt & go, place_c & go, place_ct & go,
                   place_y & go, place_l & go, place_v & go};
  assign position = '{before_v, before_l, before_y, before_ct, before_c, before_dt, before_e, before_f, 3'd0, before_lt};
  assign candidate = '{op_v_decl ? decl_event : attr_event, lead_event, second_attr_event, close_text_event, close_event, doc_text_event,
                       error_event, doc_end_event, first_event, lead_text_event};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      main_lane[lane] = '0;
      main_valid[lane] = 1'b0;
      for (int k = 0; k < 10; k++) begin
        if (placed[k] && position[k] == 3'(lane)) begin
          main_lane[lane] = main_lane[lane] | candidate[k];
          main_valid[lane] = (k == 6) ? errors_present : (k == 8) ? first_valid : 1'b1;
        end
      end
    end
  end

  always_comb begin
    next_valid = 4'b0000;
    next_data = {main_lane[3], main_lane[2], main_lane[1], main_lane[0]};
    if (~go) begin
      next_valid = {3'b000, first_valid};
    end else if (decl_cycle) begin
      next_valid = lane_owed ? {1'b0, place_e_decl & errors_present, decl_ready, first_valid} :
                               {2'b00, place_e_decl & errors_present, decl_ready};
      next_data[191:0] = lane_owed ? {error_event, decl_event, first_event} : {64'd0, error_event, decl_event};
    end else if (resend_cycle) begin
      next_valid = lane_owed ? {1'b0, resend_two, 1'b1, first_valid} : {2'b00, resend_two, 1'b1};
      next_data[191:0] = lane_owed ? {resend_second_event, resend_first_event, first_event} :
                                     {64'd0, resend_second_event, resend_first_event};
    end else if (main_cycle) begin
      next_valid = main_valid;
    end
  end

  // The credit counts what the operation may still place, at most four, rather than what
  // the lanes take, so that it waits neither for the placement chain nor for the choice
  // between a declaration, a re-send and a main cycle.
  logic [3:0] present;

  assign present = {3'd0, lane_owed} + {3'd0, v_left} + {3'd0, op_l & c_left & ~l_done} +
                   {3'd0, op_l & op_l_long & c_left & ~l_done} + {3'd0, op_y & ~c_done} +
                   {3'd0, c_left & op_c_ok & op_c_long & ~ct_done} + {3'd0, c_left & op_c_ok} + {3'd0, dt_left} +
                   {3'd0, e_left} + {3'd0, op_doc_end & op_final} + (resend_one ? 4'd2 : 4'd0);
  assign planned = ~go ? {2'd0, lane_owed} : (present > 4'd4) ? 3'd4 : present[2:0];

  // progress
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      v_done <= 1'b0;
      l_done <= 1'b0;
      ct_done <= 1'b0;
      c_done <= 1'b0;
      dt_done <= 1'b0;
      e_done <= 1'b0;
    end else if (ready) begin
      v_done <= 1'b0;
      l_done <= 1'b0;
      ct_done <= 1'b0;
      c_done <= 1'b0;
      dt_done <= 1'b0;
      e_done <= 1'b0;
    end else if (go) begin
      v_done <= v_done | v_go;
      l_done <= l_done | lead_go;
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
    end else begin
      if (go) begin
        if (retire & op_final) begin
          err_acc <= '0;
        end else if (retire) begin
          err_acc <= err_acc | late_op | op_errors | close_errors;
        end else begin
          err_acc <= err_acc | late_op | close_errors;
        end
      end
      if (go & retire & op_doc_end & ~owe_end) begin
        doc_errors <= '0;
      end else if (go & retire & op_final & ~op_doc_end) begin
        doc_errors <= doc_base | late_owed | slot_errors;
      end else begin
        doc_errors <= doc_base | late_owed;
      end
    end
  end

  // owed ERROR or DOC_END
  // An owed DOC_END keeps its slot's errors in owed_errors and its byte count in owed_window.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      owed <= 1'b0;
      end_owed <= 1'b0;
    end else begin
      owed <= go & main_cycle & owe;
      end_owed <= go & main_cycle & owe_end;
    end
  end

  always_ff @(posedge clk) begin
    if (go & main_cycle & (owe | owe_end)) begin
      owed_errors <= slot_errors;
      owed_window <= owe_end ? op_bytes : op_window;
    end
  end

  // event registers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      event_valid <= 4'b0000;
      err_pulse <= '0;
      doc_pulse <= 2'd0;
    end else begin
      event_valid <= (go | lane_owed) ? next_valid : 4'b0000;
      err_pulse <= ((go & ((main_cycle & place_e) | place_e_decl)) ? slot_errors : 16'd0) |
                   (owed ? owed_total : 16'd0);
      // An owed DOC_END and the next document's own can leave in one cycle.
      doc_pulse <= {1'b0, go & main_cycle & place_f} + {1'b0, end_owed};
    end
  end

  always_ff @(posedge clk) begin
    if (go | lane_owed) begin
      event_data <= next_data;
    end
  end

  // event credit
  // We count every event that may still reach the FIFO: the ones in the event registers now
  // and the ones the operation may place this cycle, with an ERROR counted whether or not it
  // is sent. An operation that goes places at most four, and may owe a fifth to the next
  // cycle, which the owed lane places without go, so the credit asks for five free entries.
  logic [2:0]        in_flight;
  logic signed [7:0] credit_left;
  logic              credit_ok_next;

  assign in_flight = {2'd0, event_valid[0]} + {2'd0, event_valid[1]} + {2'd0, event_valid[2]} + {2'd0, event_valid[3]};
  assign credit_left = $signed({2'b00, event_free}) - $signed({5'd0, in_flight}) -
                       $signed({5'd0, (go | lane_owed) ? planned : 3'd0});
  assign credit_ok_next = credit_left >= 8'sd5;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_ok <= 1'b0;
      back_pressure <= 1'b1;
    end else begin
      credit_ok <= credit_ok_next;
      back_pressure <= (queue_count_next >= QUEUE_LIMIT) | ~credit_ok_next;
    end
  end

  assign busy = (queue_count != 4'd0) | op_valid | lane_owed | scope_busy | (event_valid != 4'b0000);

endmodule
