// Symbol table: names to 10-bit IDs {way, set}, one token per slot three cycles
// after it. A lookup reads every way's tag word and name row, compares them in
// the next cycle, and in the one after merges the result with the pending
// inserts to pick a hit, the first free way, or full. Misses are written later,
// in cycles without a lookup, and until then the queue answers for them, so the
// table behaves as if each lookup finished before the next one began.
module kx_symtab
  import kx_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n_sync,
  input  slot_t  slot,
  input  logic   sweep_start,
  output token_t token,
  output logic   insert_miss,
  output logic   sweep_busy,
  output logic   busy,
  output logic   lookup_pulse,
  output logic   insert_pulse
);

  localparam int QUARTERS = SETS / 64;
  localparam int QUEUE_DEPTH = 4;

  // queue and sweep
  logic                        head_valid;
  logic [255:0]                head_key;
  logic [5:0]                  head_length;
  logic [7:0]                  head_set;
  logic [23:0]                 head_signature;
  logic [1:0]                  head_way;
  logic [QUEUE_DEPTH:0]        pending_valid;
  logic [QUEUE_DEPTH:0][1:0]   pending_way;
  logic [QUEUE_DEPTH:0]        pending_same_set;
  logic [QUEUE_DEPTH:0]        pending_same_name;

  logic                        sweep_active;
  logic [7:0]                  sweep_set;
  logic [WAYS-1:0][31:0]       sweep_tag;
  logic                        sweep_name;
  logic [255:0]                sweep_row;

  // macro ports
  logic                                 read;
  logic                                 write;
  logic [7:0]                           write_set;
  logic [7:0]                           port_set;
  logic [WAYS-1:0]                      tag_ce;
  logic [WAYS-1:0]                      tag_we;
  logic [WAYS-1:0][31:0]                tag_wdata;
  logic [WAYS-1:0][31:0]                tag_rdata;
  logic [WAYS-1:0][QUARTERS-1:0]        name_ce;
  logic [WAYS-1:0][QUARTERS-1:0]        name_we;
  logic [255:0]                         name_wdata;
  logic [WAYS-1:0][QUARTERS-1:0][255:0] name_rdata;

  // compare stage
  slot_t                       stage1;
  logic [WAYS-1:0][QUARTERS-1:0] quarter_match;
  logic [WAYS-1:0]             way_valid;
  logic [WAYS-1:0]             way_hit;

  // allocation stage
  slot_t                       stage2;
  logic [WAYS-1:0]             stored_valid;
  logic [WAYS-1:0]             stored_hit;
  logic [WAYS-1:0]             taken;
  logic [WAYS-1:0]             found;
  logic                        searched;
  logic                        hit;
  logic                        full;
  logic [1:0]                  hit_way;
  logic [1:0]                  free_way;
  logic                        enqueue;
  logic [9:0]                  id;

  // Macro inputs settle by the falling edge inside the wrappers, so they come
  // straight from the slot register and our own registers through a few gates.
  assign read = slot.valid && slot.lookup && !slot.long_name;
  assign write = !read && head_valid;
  assign write_set = sweep_active ? sweep_set : head_set;
  assign port_set = read ? slot.set_index : write_set;
  assign name_wdata = sweep_active ? sweep_row : head_key;

  // tag words are {valid, pinned, length[5:0], signature[23:0]}
  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    assign tag_we[w] = sweep_active || (write && head_way == 2'(w));
    assign tag_ce[w] = read || tag_we[w];
    assign tag_wdata[w] = sweep_active ? sweep_tag[w] : {2'b10, head_length, head_signature};

    kx_sram_tag u_tag (
      .clk        (clk),
      .rst_n_sync (rst_n_sync),
      .ce         (tag_ce[w]),
      .we         (tag_we[w]),
      .addr       (port_set),
      .wdata      (tag_wdata[w]),
      .rdata      (tag_rdata[w])
    );

    for (genvar q = 0; q < QUARTERS; q++) begin : gen_quarter
      assign name_we[w][q] = write_set[7:6] == 2'(q)
                          && ((write && head_way == 2'(w)) || (sweep_name && w == 0));
      assign name_ce[w][q] = (read && slot.set_index[7:6] == 2'(q)) || name_we[w][q];
    end

    kx_sram_name u_name (
      .clk        (clk),
      .rst_n_sync (rst_n_sync),
      .ce         (name_ce[w]),
      .we         (|name_we[w]),
      .addr       (port_set[5:0]),
      .wdata      (name_wdata),
      .rdata      (name_rdata[w])
    );
  end

  // Each macro has a single port and every lookup reads all tag macros.
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      port_conflict: assert (!(read && (|tag_we || |name_we)));
    end
  end

  // sweep
  kx_symtab_sweep u_sweep (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .sweep_start  (sweep_start),
    .sweep_active (sweep_active),
    .sweep_set    (sweep_set),
    .sweep_tag    (sweep_tag),
    .sweep_name   (sweep_name),
    .sweep_row    (sweep_row)
  );

  // compare stage
  always_ff @(posedge clk) begin
    stage1 <= slot;
    if (!rst_n_sync) begin
      stage1.valid <= 1'b0;
    end
  end

  // Every macro's row is compared where it is read, and only the match bits are
  // selected, so that the 1,024 read-data bits of a way never leave their macros' rows.
  for (genvar w = 0; w < WAYS; w++) begin : gen_compare
    for (genvar q = 0; q < QUARTERS; q++) begin : gen_quarter
      assign quarter_match[w][q] = name_rdata[w][q] == stage1.key;
    end
    assign way_valid[w] = tag_rdata[w][31];
    assign way_hit[w] = way_valid[w]
                     && tag_rdata[w][29:24] == stage1.length
                     && tag_rdata[w][23:0] == stage1.signature
                     && quarter_match[w][stage1.set_index[7:6]];
  end

  // insert queue
  kx_symtab_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .clear             (sweep_start),
    .enqueue           (enqueue),
    .enqueue_key       (stage2.key),
    .enqueue_length    (stage2.length),
    .enqueue_set       (stage2.set_index),
    .enqueue_signature (stage2.signature),
    .enqueue_way       (free_way),
    .dequeue           (write),
    .head_valid        (head_valid),
    .head_key          (head_key),
    .head_length       (head_length),
    .head_set          (head_set),
    .head_signature    (head_signature),
    .head_way          (head_way),
    .probe_key         (stage1.key),
    .probe_length      (stage1.length),
    .probe_set         (stage1.set_index),
    .pending_valid     (pending_valid),
    .pending_way       (pending_way),
    .pending_same_set  (pending_same_set),
    .pending_same_name (pending_same_name)
  );

  // allocation stage
  always_ff @(posedge clk) begin
    stage2 <= stage1;
    stored_valid <= way_valid;
    stored_hit <= way_hit;
    if (!rst_n_sync) begin
      stage2.valid <= 1'b0;
    end
  end

  // ways taken or matched by pending inserts
  always_comb begin
    taken = stored_valid;
    found = stored_hit;
    for (int e = 0; e <= QUEUE_DEPTH; e++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (pending_valid[e] && pending_way[e] == 2'(w)) begin
          taken[w] = taken[w] || pending_same_set[e];
          found[w] = found[w] || pending_same_name[e];
        end
      end
    end
  end

  // hit, first free way or full
  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (found[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  always_comb begin
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!taken[w]) begin
        free_way = 2'(w);
      end
    end
  end

  assign searched = stage2.valid && stage2.lookup && !stage2.long_name;
  assign hit = |found;
  assign full = &taken;
  assign enqueue = searched && !hit && !full;

  always_comb begin
    if (!searched || (!hit && full)) begin
      id = NO_ID;
    end else if (hit) begin
      id = {hit_way, stage2.set_index};
    end else begin
      id = {free_way, stage2.set_index};
    end
  end

  // token
  always_ff @(posedge clk) begin
    token.valid <= stage2.valid;
    token.lookup <= stage2.lookup;
    token.kind <= stage2.kind;
    token.prefix <= stage2.prefix;
    token.first <= stage2.first;
    token.long_name <= stage2.long_name;
    token.xml_uri <= stage2.xml_uri;
    token.xmlns_uri <= stage2.xmlns_uri;
    token.id <= id;
    token.inserted <= enqueue;
    token.full <= searched && !hit && full;
    token.pre <= stage2.pre;
    token.post <= stage2.post;
    token.errors <= stage2.errors;
    token.window_first <= stage2.window_first;
    token.window_bytes <= stage2.window_bytes;
    token.document_end <= stage2.document_end;
    token.unclosed_state <= stage2.unclosed_state;
    if (!rst_n_sync) begin
      token.valid <= 1'b0;
      token.inserted <= 1'b0;
    end
  end

  // pulses and status
  assign insert_miss = token.inserted;
  assign insert_pulse = token.inserted;
  assign lookup_pulse = token.valid && token.lookup;
  assign sweep_busy = sweep_active;
  assign busy = stage1.valid || stage2.valid || token.valid || head_valid;

endmodule
