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

  // Every token is written, and a bypassed token taken at once is skipped by the read
  // pointer, so the entries' write enable does not wait for the first stage's pop.
  assign push = token.valid;
  assign count_next = count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count <= 4'd0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      count <= count_next;
      if (pop) begin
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
