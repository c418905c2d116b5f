// Checker token queue, bypassed when empty
module kx_check_queue
  import kx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n_sync,
  input  token_t     token,
  input  logic       pop,
  output logic       head_valid,
  output token_t     head,
  output logic [3:0] count,
  output logic [3:0] count_next
);

  token_t     entries [8];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic       empty;
  logic       push;

  assign empty = count == 4'd0;
  assign head_valid = ~empty | token.valid;
  assign head = empty ? token : entries[read_pointer];

  // a bypassed token that is taken at once never enters
  assign push = token.valid & ~(empty & pop);
  assign count_next = count + {3'd0, push} - {3'd0, pop & ~empty};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count <= 4'd0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      count <= count_next;
      if (pop & ~empty) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= token;
    end
  end

endmodule
