// Event port: a 32-entry FIFO of 64-bit events in front of the output register.
// The checker offers up to four events a cycle on four lanes, and a lane may be empty
// (an ERROR that found no errors). Each valid lane goes to the next free entry. The FIFO
// is four banks of eight by entry index, so any four consecutive entries sit in different
// banks. The port register loads the oldest one or two events, straight from the lanes
// when the FIFO was empty, and the head then skips what it loaded; so m_axis_tready only
// reaches the port register and the head and count. A DOC_END ends its beat.
module kx_event
  import kx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic [3:0]   event_valid,
  input  logic [255:0] event_data,
  output logic [5:0]   event_free,
  output logic [2:0]   event_count,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic [63:0] banks [4][8];
  logic [4:0]  head;
  logic [4:0]  tail;
  logic [5:0]  count;

  // lane positions among the valid lanes
  logic [1:0]  position [4];
  logic [2:0]  incoming;
  logic [63:0] lane_first;
  logic [63:0] lane_second;

  always_comb begin
    logic [2:0] seen;
    seen = 3'd0;
    lane_first = '0;
    lane_second = '0;
    for (int i = 0; i < 4; i++) begin
      position[i] = seen[1:0];
      if (event_valid[i] && seen == 3'd0) begin
        lane_first = event_data[64 * i +: 64];
      end
      if (event_valid[i] && seen == 3'd1) begin
        lane_second = event_data[64 * i +: 64];
      end
      seen = seen + {2'd0, event_valid[i]};
    end
    incoming = seen;
  end

  // the two oldest events, FIFO first
  logic [4:0]  head_next;
  logic [63:0] fifo_first;
  logic [63:0] fifo_second;
  logic [63:0] candidate_first;
  logic [63:0] candidate_second;
  logic        have_first;
  logic        have_second;

  assign head_next = head + 5'd1;
  assign fifo_first = banks[head[1:0]][head[4:2]];
  assign fifo_second = banks[head_next[1:0]][head_next[4:2]];

  always_comb begin
    if (count >= 6'd2) begin
      candidate_first = fifo_first;
      candidate_second = fifo_second;
    end else if (count == 6'd1) begin
      candidate_first = fifo_first;
      candidate_second = lane_first;
    end else begin
      candidate_first = lane_first;
      candidate_second = lane_second;
    end
  end

  assign have_first = (count != 6'd0) | (incoming != 3'd0);
  assign have_second = (count >= 6'd2) | ((count == 6'd1) & (incoming != 3'd0)) | (incoming >= 3'd2);

  // beat formation
  logic       first_ends;
  logic       pair;
  logic [1:0] take;
  logic       load;

  assign first_ends = candidate_first[63:60] == EV_DOC_END;
  assign pair = have_second & ~first_ends;
  assign take = pair ? 2'd2 : 2'd1;
  assign load = (~m_axis_tvalid | m_axis_tready) & have_first;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      m_axis_tvalid <= 1'b0;
    end else if (~m_axis_tvalid | m_axis_tready) begin
      m_axis_tvalid <= have_first;
    end
  end

  // tkeep and tlast are reset so that no control output is unknown before the first beat
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tkeep <= pair ? 16'hFFFF : 16'h00FF;
      m_axis_tlast <= first_ends | (pair & (candidate_second[63:60] == EV_DOC_END));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= {pair ? candidate_second : 64'd0, candidate_first};
    end
  end

  // FIFO writes
  // Bank b takes the lane whose entry index is b modulo 4, in the row of the tail or the next.
  logic [3:0]  bank_write;
  logic [63:0] bank_data [4];
  logic [2:0]  bank_row [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = 1'b0;
      bank_data[b] = '0;
      bank_row[b] = (2'(b) < tail[1:0]) ? tail[4:2] + 3'd1 : tail[4:2];
      for (int i = 0; i < 4; i++) begin
        if (event_valid[i] && 2'(tail[1:0] + position[i]) == 2'(b)) begin
          bank_write[b] = 1'b1;
          bank_data[b] = event_data[64 * i +: 64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_write[b]) begin
        banks[b][bank_row[b]] <= bank_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      head <= 5'd0;
      tail <= 5'd0;
      count <= 6'd0;
    end else begin
      tail <= tail + {2'd0, incoming};
      if (load) begin
        head <= head + {3'd0, take};
        count <= count + {3'd0, incoming} - {4'd0, take};
      end else begin
        count <= count + {3'd0, incoming};
      end
    end
  end

  assign event_free = 6'd32 - count;
  assign event_count = incoming;

endmodule
