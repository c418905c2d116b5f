// Insert queue of the symbol table. Misses wait here, oldest at entry 0, until
// a cycle without a lookup lets us write entry 0 into the macros. Every cycle
// we also compare each entry, and the one being enqueued, with the probe (the
// lookup in the compare stage), and keep the results aligned with the entries,
// so the next cycle's allocation stage sees which pending inserts share its set
// or its name. The entry written last cycle stays visible as one more pending
// insert, since the lookup read its macros before that write.
module kx_symtab_queue #(
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n_sync,
  input  logic                    clear,

  input  logic                    enqueue,
  input  logic [255:0]            enqueue_key,
  input  logic [5:0]              enqueue_length,
  input  logic [7:0]              enqueue_set,
  input  logic [23:0]             enqueue_signature,
  input  logic [1:0]              enqueue_way,

  input  logic                    dequeue,
  output logic                    head_valid,
  output logic [255:0]            head_key,
  output logic [5:0]              head_length,
  output logic [7:0]              head_set,
  output logic [23:0]             head_signature,
  output logic [1:0]              head_way,

  input  logic [255:0]            probe_key,
  input  logic [5:0]              probe_length,
  input  logic [7:0]              probe_set,

  output logic [DEPTH:0]          pending_valid,
  output logic [DEPTH:0][1:0]     pending_way,
  output logic [DEPTH:0]          pending_same_set,
  output logic [DEPTH:0]          pending_same_name
);

  logic [DEPTH-1:0]         valid;
  logic [DEPTH-1:0][255:0]  key;
  logic [DEPTH-1:0][5:0]    length;
  logic [DEPTH-1:0][7:0]    set_index;
  logic [DEPTH-1:0][23:0]   signature;
  logic [DEPTH-1:0][1:0]    way;
  logic [DEPTH-1:0]         same_set;
  logic [DEPTH-1:0]         same_name;

  logic [DEPTH-1:0]         probe_set_equal;
  logic [DEPTH-1:0]         probe_name_equal;
  logic                     enqueue_set_equal;
  logic                     enqueue_name_equal;

  logic [DEPTH-1:0]         kept;
  logic [DEPTH-1:0]         target;

  logic                     written;
  logic [1:0]               written_way;
  logic                     written_same_set;
  logic                     written_same_name;

  // probe compares
  for (genvar p = 0; p < DEPTH; p++) begin : gen_probe
    assign probe_set_equal[p] = set_index[p] == probe_set;
    assign probe_name_equal[p] = key[p] == probe_key && length[p] == probe_length;
  end

  assign enqueue_set_equal = enqueue_set == probe_set;
  assign enqueue_name_equal = enqueue_key == probe_key && enqueue_length == probe_length;

  // entries kept after the write, and the first free one after them
  for (genvar p = 0; p < DEPTH; p++) begin : gen_slot
    if (p < DEPTH - 1) begin : gen_inner
      assign kept[p] = dequeue ? valid[p + 1] : valid[p];
    end else begin : gen_last
      assign kept[p] = !dequeue && valid[p];
    end

    if (p == 0) begin : gen_first
      assign target[p] = enqueue && !kept[p];
    end else begin : gen_next
      assign target[p] = enqueue && !kept[p] && kept[p - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync || clear) begin
      valid <= '0;
    end else begin
      valid <= kept | target;
    end
  end

  // entry data and probe results move together
  always_ff @(posedge clk) begin
    for (int p = 0; p < DEPTH; p++) begin
      if (target[p]) begin
        key[p] <= enqueue_key;
        length[p] <= enqueue_length;
        set_index[p] <= enqueue_set;
        signature[p] <= enqueue_signature;
        way[p] <= enqueue_way;
        same_set[p] <= enqueue_set_equal;
        same_name[p] <= enqueue_name_equal;
      end else if (dequeue && p < DEPTH - 1) begin
        key[p] <= key[p + 1];
        length[p] <= length[p + 1];
        set_index[p] <= set_index[p + 1];
        signature[p] <= signature[p + 1];
        way[p] <= way[p + 1];
        same_set[p] <= probe_set_equal[p + 1];
        same_name[p] <= probe_name_equal[p + 1];
      end else begin
        same_set[p] <= probe_set_equal[p];
        same_name[p] <= probe_name_equal[p];
      end
    end
  end

  // entry written last cycle
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      written <= 1'b0;
    end else begin
      written <= dequeue;
    end
  end

  always_ff @(posedge clk) begin
    written_way <= way[0];
    written_same_set <= probe_set_equal[0];
    written_same_name <= probe_name_equal[0];
  end

  // head and pending views
  assign head_valid = valid[0];
  assign head_key = key[0];
  assign head_length = length[0];
  assign head_set = set_index[0];
  assign head_signature = signature[0];
  assign head_way = way[0];

  assign pending_valid = {written, valid};
  assign pending_way = {written_way, way};
  assign pending_same_set = {written_same_set, same_set};
  assign pending_same_name = {written_same_name, same_name};

  // A write leaves room for a miss in the same cycle; a full queue without
  // one means the extractor owes more holes than we allowed for.
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      overflow: assert (!(enqueue && kept[DEPTH - 1]));
    end
  end

endmodule
