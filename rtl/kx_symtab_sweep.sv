// Table sweep. After sweep_start we walk the 256 sets, one per cycle, and give
// every way of the set a tag word: invalid, or a pinned entry where one lives.
// The pinned names also get their name rows. The pinned choice for the next set
// is registered so the words reach the macro wrappers through a single OR.
module kx_symtab_sweep
  import kx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic                  sweep_start,
  output logic                  sweep_active,
  output logic [7:0]            sweep_set,
  output logic [WAYS-1:0][31:0] sweep_tag,
  output logic                  sweep_name,
  output logic [255:0]          sweep_row
);

  localparam int PINS = 4;

  // pinned names in way 0
  localparam logic [PINS*8-1:0] PIN_SET = {
    XMLNS_URI_ID[7:0],
    XML_URI_ID[7:0],
    XMLNS_ID[7:0],
    XML_ID[7:0]
  };
  localparam logic [PINS*256-1:0] PIN_KEY = {
    XMLNS_URI_KEY,
    XML_URI_KEY,
    XMLNS_KEY,
    XML_KEY
  };
  localparam logic [PINS*6-1:0] PIN_LENGTH = {
    XMLNS_URI_LENGTH,
    XML_URI_LENGTH,
    XMLNS_LENGTH,
    XML_LENGTH
  };
  localparam logic [PINS*24-1:0] PIN_SIGNATURE = {
    hash_signature(key_hash(XMLNS_URI_KEY, XMLNS_URI_LENGTH)),
    hash_signature(key_hash(XML_URI_KEY, XML_URI_LENGTH)),
    hash_signature(key_hash(XMLNS_KEY, XMLNS_LENGTH)),
    hash_signature(key_hash(XML_KEY, XML_LENGTH))
  };

  logic            next_active;
  logic [7:0]      next_set;
  logic [PINS-1:0] pick;
  logic            pick_none;
  logic [31:0]     pinned_tag;

  // set counter
  assign next_active = sweep_start || (sweep_active && sweep_set != 8'hFF);
  assign next_set = sweep_start ? 8'd0 : sweep_set + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      sweep_active <= 1'b0;
      sweep_set <= '0;
      pick <= '0;
      pick_none <= 1'b0;
    end else begin
      sweep_active <= next_active;
      sweep_set <= next_set;
      for (int k = 0; k < PINS; k++) begin
        pick[k] <= next_active && next_set == PIN_SET[8*k +: 8];
      end
      pick_none <= next_active && next_set == 8'hFF;
    end
  end

  // pinned words and rows
  always_comb begin
    pinned_tag = '0;
    sweep_row = '0;
    for (int k = 0; k < PINS; k++) begin
      if (pick[k]) begin
        pinned_tag = pinned_tag | {2'b11, PIN_LENGTH[6*k +: 6], PIN_SIGNATURE[24*k +: 24]};
        sweep_row = sweep_row | PIN_KEY[256*k +: 256];
      end
    end
  end

  // The no-ID entry is valid and pinned with length 0, so no lookup matches it.
  always_comb begin
    sweep_tag = '0;
    sweep_tag[0] = pinned_tag;
    sweep_tag[WAYS-1] = sweep_tag[WAYS-1] | {pick_none, pick_none, 30'd0};
  end

  assign sweep_name = |pick;

endmodule
