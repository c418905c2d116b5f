// Event port: a 32-entry FIFO of 64-bit events in front of the output register.
// The FIFO is two banks of 16 by entry parity, so the two oldest and the two newest entries
// always sit in different banks. Every accepted event is written to the FIFO. The port
// register loads the oldest one or two events, straight from the checker when the FIFO was
// empty, and the head then skips what it loaded; so m_axis_tready only reaches the port
// register and the head and count. A DOC_END ends its beat.
module kx_event
  import kx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic [1:0]   event_valid,
  input  logic [127:0] event_data,
  output logic [5:0]   event_free,
  output logic [1:0]   event_count,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic [63:0] bank_even [16];
  logic [63:0] bank_odd [16];
  logic [4:0]  head;
  logic [4:0]  tail;
  logic [5:0]  count;

  // the two oldest events, FIFO first
  logic [63:0] fifo_first;
  logic [63:0] fifo_second;
  logic [4:0]  head_next;
  logic [1:0]  incoming;
  logic [63:0] candidate_first;
  logic [63:0] candidate_second;
  logic        have_first;
  logic        have_second;

  assign head_next = head + 5'd1;
  assign fifo_first = head[0] ? bank_odd[head[4:1]] : bank_even[head[4:1]];
  assign fifo_second = head[0] ? bank_even[head_next[4:1]] : bank_odd[head_next[4:1]];
  assign incoming = {1'b0, event_valid[0]} + {1'b0, event_valid[1]};

  always_comb begin
    if (count >= 6'd2) begin
      candidate_first = fifo_first;
      candidate_second = fifo_second;
    end else if (count == 6'd1) begin
      candidate_first = fifo_first;
      candidate_second = event_data[63:0];
    end else begin
      candidate_first = event_data[63:0];
      candidate_second = event_data[127:64];
    end
  end

  assign have_first = (count != 6'd0) | event_valid[0];
  assign have_second = (count >= 6'd2) | ((count == 6'd1) & event_valid[0]) | event_valid[1];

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

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= {pair ? candidate_second : 64'd0, candidate_first};
      m_axis_tkeep <= pair ? 16'hFFFF : 16'h00FF;
      m_axis_tlast <= first_ends | (pair & (candidate_second[63:60] == EV_DOC_END));
    end
  end

  // FIFO writes, the older incoming event first
  logic [4:0] tail_next;

  assign tail_next = tail + 5'd1;

  always_ff @(posedge clk) begin
    if (event_valid[0]) begin
      if (tail[0]) begin
        bank_odd[tail[4:1]] <= event_data[63:0];
      end else begin
        bank_even[tail[4:1]] <= event_data[63:0];
      end
    end
    if (event_valid[1]) begin
      if (tail[0]) begin
        bank_even[tail_next[4:1]] <= event_data[127:64];
      end else begin
        bank_odd[tail_next[4:1]] <= event_data[127:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      head <= 5'd0;
      tail <= 5'd0;
      count <= 6'd0;
    end else begin
      tail <= tail + {3'd0, incoming};
      if (load) begin
        head <= head + {3'd0, take};
        count <= count + {4'd0, incoming} - {4'd0, take};
      end else begin
        count <= count + {4'd0, incoming};
      end
    end
  end

  assign event_free = 6'd32 - count;
  assign event_count = incoming;

endmodule
