// Stream port: registers each accepted beat as a window and sequences table sweeps.
// The port opens once the sweep after reset is done. A flush closes it at the next
// document boundary, waits for the engine to drain, sweeps the symbol table and opens
// it again.
module kx_ingress
  import kx_pkg::*;
(
  input  logic         clk,
  input  logic         front_clk,
  input  logic         rst_n_sync,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         hold,
  input  logic         flush_request,
  input  logic         engine_idle,
  input  logic         sweep_busy,
  output logic         sweep_start,
  output logic         flush_pending,

  output logic         window_valid,
  output logic [255:0] window_data,
  output logic [5:0]   window_bytes,
  output logic         window_last,
  output logic         window_legal,
  output logic         busy
);

  typedef enum logic [1:0] {
    CLOSED_DRAIN,
    CLOSED_SWEEP_RISE,
    CLOSED_SWEEP_FALL,
    OPEN
  } phase_t;

  phase_t phase;
  logic   open;
  logic   in_document;
  logic   flush_armed;
  logic   accept;
  logic   close;

  // Open mirrors phase == OPEN in its own flop so that tready is one gate from flops.
  assign s_axis_tready = open && rst_n_sync && !hold;
  assign accept = s_axis_tvalid && s_axis_tready;

  // beat rule
  logic       keep_full;
  logic       keep_contiguous;
  logic       legal;
  logic [5:0] keep_count;

  always_comb begin
    keep_full = &s_axis_tkeep;
    keep_contiguous = !(|(s_axis_tkeep[31:1] & ~s_axis_tkeep[30:0]));
    legal = s_axis_tlast ? keep_contiguous : keep_full;

    // A contiguous keep is a thermometer code: bit b of its count is set when the
    // count lies in [2^b, 2^(b+1)) modulo 2^(b+1).
    keep_count = {s_axis_tkeep[31], 5'd0};
    for (int b = 0; b < 5; b++) begin
      for (int low = 1 << b; low < 32; low += 2 << b) begin
        keep_count[b] = keep_count[b] || (s_axis_tkeep[low - 1] && !s_axis_tkeep[low + (1 << b) - 1]);
      end
    end
  end

  // port register
  always_ff @(posedge front_clk) begin
    if (!rst_n_sync) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= accept;
    end
  end

  always_ff @(posedge front_clk) begin
    window_data <= s_axis_tdata;
    window_bytes <= legal ? keep_count : 6'd0;
    window_last <= s_axis_tlast;
    window_legal <= legal;
  end

  assign busy = window_valid;

  // A pending flush closes the port once we are between documents, counting the
  // beat accepted in this cycle.
  assign close = (flush_request || flush_armed) && (accept ? s_axis_tlast : !in_document);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      phase <= CLOSED_DRAIN;
      open <= 1'b0;
      in_document <= 1'b0;
      flush_armed <= 1'b0;
      flush_pending <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      if (accept) begin
        in_document <= !s_axis_tlast;
      end
      if (flush_request) begin
        flush_pending <= 1'b1;
      end

      case (phase)
        OPEN: begin
          if (close) begin
            phase <= CLOSED_DRAIN;
            open <= 1'b0;
            flush_armed <= 1'b0;
          end else if (flush_request) begin
            flush_armed <= 1'b1;
          end
        end
        CLOSED_DRAIN: begin
          if (engine_idle) begin
            phase <= CLOSED_SWEEP_RISE;
            sweep_start <= 1'b1;
          end
        end
        CLOSED_SWEEP_RISE: begin
          if (sweep_busy) begin
            phase <= CLOSED_SWEEP_FALL;
          end
        end
        default: begin
          if (!sweep_busy) begin
            phase <= OPEN;
            open <= 1'b1;
            flush_pending <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
