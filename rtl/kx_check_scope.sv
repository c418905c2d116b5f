// Namespace scope: 32 bindings in flops and the log of shadowed bindings.
// A declaration is accepted in the cycle it executes and the next name resolves against it,
// so the binding registers and declaration_accept form a one-cycle loop. A pop frees the
// scope's bindings at once and then restores the shadowed ones from the log, one a cycle,
// through the same write path. The log keeps {prefix, URI, depth} in 28 bits.
module kx_check_scope
  import kx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n_sync,
  input  logic       clear,

  input  logic [9:0] v_key,
  output logic [9:0] v_uri,
  output logic       v_bound,
  input  logic       decl_check,
  input  logic       decl_go,
  input  logic       decl_ok,
  output logic       decl_ready,
  input  logic [9:0] decl_uri,
  input  logic [7:0] decl_depth,
  output logic       accept,
  output logic       overflow,

  input  logic [9:0] c_key,
  output logic [9:0] c_uri,
  output logic       c_bound,

  input  logic [9:0] l_key,
  output logic [9:0] l_uri,
  output logic       l_bound,

  input  logic       close_go,
  input  logic       pop_go,
  input  logic [7:0] pop_depth,
  input  logic [6:0] pop_base,
  input  logic       pop_waiting,
  output logic [6:0] log_base,
  output logic [6:0] log_pointer,
  output logic       restore_busy,
  output logic       busy
);

  // bindings
  logic       valid [32];
  logic [9:0] prefix [32];
  logic [9:0] uri [32];
  logic [7:0] depth [32];

  // log port
  logic        log_ce;
  logic        log_we;
  logic [5:0]  log_addr;
  logic [27:0] log_rdata;
  logic        write_pending;
  logic [5:0]  write_addr;
  logic [27:0] write_data;
  logic [5:0]  log_top;

  // restores
  logic        restore_read_last;
  logic        restore_data;
  logic [27:0] restore_entry;
  logic [6:0]  restore_left;
  logic [6:0]  reads_left;
  logic        reads_remain;
  logic [5:0]  read_addr;
  logic        speculative_read;
  logic        first_taken;
  logic        restore_read;

  // resolution on the declaration port
  logic [31:0] port_hits;
  logic        port_hit;
  logic [9:0]  port_uri;
  logic [7:0]  port_depth;
  logic [31:0] free_one_hot;
  logic        bindings_full;

  always_comb begin
    port_uri = '0;
    port_depth = '0;
    for (int k = 0; k < 32; k++) begin
      port_hits[k] = valid[k] & (prefix[k] == v_key);
      port_uri = port_uri | ({10{port_hits[k]}} & uri[k]);
      port_depth = port_depth | ({8{port_hits[k]}} & depth[k]);
    end
  end

  assign port_hit = |port_hits;

  // first free binding, two levels of eight
  logic [3:0]  group_full;
  logic [31:0] valid_bits;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      valid_bits[k] = valid[k];
    end
    for (int g = 0; g < 4; g++) begin
      group_full[g] = &valid_bits[8 * g +: 8];
    end
    for (int k = 0; k < 32; k++) begin
      logic below;
      below = 1'b1;
      for (int g = 0; g < k / 8; g++) begin
        below = below & group_full[g];
      end
      for (int i = 8 * (k / 8); i < k; i++) begin
        below = below & valid_bits[i];
      end
      free_one_hot[k] = ~valid_bits[k] & below;
    end
  end

  assign v_uri = port_hit ? port_uri : (v_key == XML_ID) ? XML_URI_ID : (v_key == XMLNS_ID) ? XMLNS_URI_ID : NO_ID;
  assign v_bound = port_hit | (v_key == XML_ID) | (v_key == XMLNS_ID);

  // Restores look up their prefix apart, so the declaration port's key comes straight from a register.
  // No operation executes while a restore is busy, so the same port resolves a leading close
  // the rest of the time, and its key select is a register.
  logic [9:0]  restore_key;
  logic [31:0] restore_hits;
  logic [9:0]  lead_uri;

  assign restore_key = restore_busy ? restore_entry[27:18] : l_key;

  always_comb begin
    lead_uri = '0;
    for (int k = 0; k < 32; k++) begin
      restore_hits[k] = valid[k] & (prefix[k] == restore_key);
      lead_uri = lead_uri | ({10{restore_hits[k]}} & uri[k]);
    end
  end

  assign l_uri = (|restore_hits) ? lead_uri : (l_key == XML_ID) ? XML_URI_ID : (l_key == XMLNS_ID) ? XMLNS_URI_ID : NO_ID;
  assign l_bound = (|restore_hits) | (l_key == XML_ID) | (l_key == XMLNS_ID);

  // resolution on the close port
  logic [31:0] close_hits;
  logic [9:0]  close_uri;

  always_comb begin
    close_uri = '0;
    for (int k = 0; k < 32; k++) begin
      close_hits[k] = valid[k] & (prefix[k] == c_key);
      close_uri = close_uri | ({10{close_hits[k]}} & uri[k]);
    end
  end

  assign c_uri = (|close_hits) ? close_uri : (c_key == XML_ID) ? XML_URI_ID : (c_key == XMLNS_ID) ? XMLNS_URI_ID : NO_ID;
  assign c_bound = (|close_hits) | (c_key == XML_ID) | (c_key == XMLNS_ID);

  // declaration accept
  // With room in both the bindings and the log, a declaration applies whatever it hits, so
  // the accept term needs no compare. When either is full, the declaration first spends a
  // cycle registering whether it hits.
  logic room_both;
  logic checked;
  logic checked_hit;
  logic room;
  logic declaration_accept;

  assign room_both = ~log_pointer[6] & ~bindings_full;
  assign decl_ready = room_both | checked;
  assign room = room_both | (checked & (checked_hit ? ~log_pointer[6] : ~bindings_full));
  assign declaration_accept = decl_go & decl_ok & room;
  assign accept = declaration_accept;
  assign overflow = decl_go & decl_ok & ~room;

  // binding writes
  // A declaration writes the data of the entry it hits and of the first free entry, whose
  // valid bit it sets only when nothing hit, so no hit-or-free choice follows the accept.
  logic [31:0] write_select;
  logic [31:0] data_select;
  logic [31:0] prefix_select;
  logic [27:0] binding_data;

  assign write_select = restore_data ? ((|restore_hits) ? restore_hits : free_one_hot) :
                        port_hit ? port_hits : free_one_hot;
  assign binding_data = restore_data ? restore_entry : {v_key, decl_uri, decl_depth};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      data_select[k] = (restore_data & write_select[k]) | (declaration_accept & (port_hits[k] | free_one_hot[k]));
      prefix_select[k] = (restore_data & write_select[k]) | (declaration_accept & free_one_hot[k]);
    end
  end

  // valid bits and full flag
  // The full flag is a register: an allocation sets it when it takes the last free entry,
  // and a pop that frees an entry clears it.
  logic [31:0] valid_other;
  logic [31:0] freed;
  logic        full_after_allocation;
  logic        full_other;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      freed[k] = pop_go & valid_bits[k] & (depth[k] == pop_depth);
      valid_other[k] = (valid_bits[k] & ~freed[k]) | (restore_data & write_select[k]);
    end
  end

  assign full_after_allocation = &(valid_bits | free_one_hot);
  assign full_other = (|freed) ? 1'b0 : (restore_data & ~(|restore_hits)) ? full_after_allocation : bindings_full;

  always_ff @(posedge clk) begin
    if (!rst_n_sync || clear) begin
      bindings_full <= 1'b0;
      for (int k = 0; k < 32; k++) begin
        valid[k] <= 1'b0;
      end
    end else begin
      bindings_full <= declaration_accept ? (port_hit ? bindings_full : full_after_allocation) : full_other;
      for (int k = 0; k < 32; k++) begin
        valid[k] <= valid_other[k] | (declaration_accept & write_select[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (prefix_select[k]) begin
        prefix[k] <= binding_data[27:18];
      end
      if (data_select[k]) begin
        uri[k] <= binding_data[17:8];
        depth[k] <= binding_data[7:0];
      end
    end
  end

  // log pointer and base
  logic [6:0] restore_count;

  assign restore_count = log_pointer - pop_base;

  always_ff @(posedge clk) begin
    if (!rst_n_sync || clear) begin
      log_pointer <= 7'd0;
      log_top <= 6'd63;
      log_base <= 7'd0;
    end else begin
      if (declaration_accept & port_hit) begin
        log_pointer <= log_pointer + 7'd1;
        log_top <= log_pointer[5:0];
      end
      if (pop_go) begin
        log_pointer <= pop_base;
        log_top <= pop_base[5:0] - 6'd1;
      end
      if (close_go) begin
        log_base <= pop_go ? pop_base : (declaration_accept & port_hit) ? log_pointer + 7'd1 : log_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync || clear) begin
      checked <= 1'b0;
    end else if (decl_check) begin
      checked <= 1'b1;
    end else if (decl_go) begin
      checked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decl_check) begin
      checked_hit <= port_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= declaration_accept & port_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (declaration_accept & port_hit) begin
      write_addr <= log_pointer[5:0];
      write_data <= {v_key, port_uri, port_depth};
    end
  end

  // restore sequence
  // We read the top log entry while a popping close waits, so the first entry arrives in
  // the cycle after the pop and lands a cycle later from a register. A pop right after a
  // shadowing declaration finds the port taken by that declaration's log write, and the
  // top entry is the one being written, so we take it from the write register and it
  // lands in the cycle after the pop.
  assign speculative_read = pop_waiting & ~write_pending & ~restore_busy;
  assign first_taken = speculative_read | write_pending;
  assign restore_read = restore_busy & reads_remain & ~write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n_sync || clear) begin
      restore_busy <= 1'b0;
      restore_read_last <= 1'b0;
      restore_data <= 1'b0;
      restore_left <= 7'd0;
      reads_left <= 7'd0;
      reads_remain <= 1'b0;
    end else if (pop_go) begin
      restore_busy <= restore_count != 7'd0;
      restore_read_last <= speculative_read & (restore_count != 7'd0);
      restore_data <= write_pending & (restore_count != 7'd0);
      restore_left <= restore_count;
      reads_left <= restore_count - {6'd0, first_taken};
      reads_remain <= (restore_count - {6'd0, first_taken}) != 7'd0;
      read_addr <= log_top - {5'd0, first_taken};
    end else if (restore_busy) begin
      restore_read_last <= restore_read;
      restore_data <= restore_read_last;
      restore_left <= restore_left - {6'd0, restore_data};
      restore_busy <= (restore_left - {6'd0, restore_data}) != 7'd0;
      if (restore_read) begin
        reads_left <= reads_left - 7'd1;
        reads_remain <= reads_left != 7'd1;
        read_addr <= read_addr - 6'd1;
      end
    end
  end

  // Every log write also loads the restore entry, which no restore uses while a write is
  // pending. The select is then a register, and the pop stays off these 28 flops.
  always_ff @(posedge clk) begin
    if (write_pending) begin
      restore_entry <= write_data;
    end else if (restore_read_last) begin
      restore_entry <= log_rdata;
    end
  end

  assign log_we = write_pending;
  assign log_ce = write_pending | restore_read | speculative_read;
  assign log_addr = write_pending ? write_addr : restore_busy ? read_addr : log_top;

  kx_sram_log u_log (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .ce         (log_ce),
    .we         (log_we),
    .addr       (log_addr),
    .wdata      (write_data),
    .rdata      (log_rdata)
  );

  assign busy = restore_busy | write_pending;

endmodule
