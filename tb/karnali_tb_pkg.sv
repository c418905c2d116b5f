// Constants shared by the top-level bench and tb/gen_vectors.py
`timescale 1ns/1ps

package karnali_tb_pkg;

  // plan operations
  localparam logic [7:0] OP_HEADER           = 8'h01;
  localparam logic [7:0] OP_SEND             = 8'h02;
  localparam logic [7:0] OP_WAIT_SENT        = 8'h03;
  localparam logic [7:0] OP_DRAIN            = 8'h04;
  localparam logic [7:0] OP_IDLE             = 8'h05;
  localparam logic [7:0] OP_SOURCE_MODE      = 8'h06;
  localparam logic [7:0] OP_SINK_MODE        = 8'h07;
  localparam logic [7:0] OP_CONFIG           = 8'h08;
  localparam logic [7:0] OP_FLUSH            = 8'h09;
  localparam logic [7:0] OP_FLUSH_WAIT       = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET       = 8'h0B;
  localparam logic [7:0] OP_APB_RESET        = 8'h0C;
  localparam logic [7:0] OP_BOTH_RESET       = 8'h0D;
  localparam logic [7:0] OP_COUNTERS         = 8'h0E;
  localparam logic [7:0] OP_DATA             = 8'h0F;
  localparam logic [7:0] OP_ERROR_CHECK      = 8'h10;
  localparam logic [7:0] OP_REGISTERS        = 8'h11;
  localparam logic [7:0] OP_FIGURE_CHARDATA  = 8'h12;
  localparam logic [7:0] OP_FIGURE_NAMES     = 8'h13;
  localparam logic [7:0] OP_CORE_RESET_FLUSH = 8'h14;
  localparam logic [7:0] OP_APB_RESET_FLUSH  = 8'h15;
  localparam logic [7:0] OP_END              = 8'hFF;

  // where a reset lands
  localparam int AT_TRAFFIC = 0;
  localparam int AT_CONFIG  = 1;
  localparam int AT_IDLE    = 2;
  localparam int AT_FLUSH   = 3;

  // m_axis_tready patterns
  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;

  // beat control word
  localparam int CTRL_LAST    = 0;
  localparam int CTRL_LATENCY = 1;

  localparam logic [31:0] NO_BEAT = 32'hFFFF_FFFF;

  // registers
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_COMMAND    = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_ERROR      = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_DOCUMENTS  = 12'h018;
  localparam logic [11:0] REG_EVENTS     = 12'h01C;
  localparam logic [11:0] REG_LOOKUPS    = 12'h020;
  localparam logic [11:0] REG_INSERTS    = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4B58_0100;

  localparam int STATUS_FLUSH_PENDING = 0;
  localparam int STATUS_SWEEP_BUSY    = 1;
  localparam int STATUS_LINK_UP       = 2;

  // events
  localparam logic [3:0] EV_START   = 4'd1;
  localparam logic [3:0] EV_END     = 4'd2;
  localparam logic [3:0] EV_ATTR    = 4'd3;
  localparam logic [3:0] EV_NSDECL  = 4'd4;
  localparam logic [3:0] EV_TEXT    = 4'd5;
  localparam logic [3:0] EV_DOC_END = 4'd6;
  localparam logic [3:0] EV_ERROR   = 4'd7;

  localparam logic [63:0] ENGINE_ID_FIELD = 64'h0FF0_0000_0000_0000;

  function automatic string describe(logic [63:0] event_word);
    string kind;
    case (event_word[63:60])
      EV_START:   kind = "START";
      EV_END:     kind = "END";
      EV_ATTR:    kind = "ATTR";
      EV_NSDECL:  kind = "NSDECL";
      EV_TEXT:    kind = "TEXT";
      EV_DOC_END: kind = "DOC_END";
      EV_ERROR:   kind = "ERROR";
      default:    kind = "?";
    endcase
    return $sformatf("%016h %s", event_word, kind);
  endfunction

  function automatic string register_name(logic [11:0] offset);
    case (offset)
      REG_ID:         return "ID";
      REG_CONFIG:     return "CONFIG";
      REG_COMMAND:    return "COMMAND";
      REG_STATUS:     return "STATUS";
      REG_ERROR:      return "ERROR";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_DOCUMENTS:  return "DOCUMENTS";
      REG_EVENTS:     return "EVENTS";
      REG_LOOKUPS:    return "LOOKUPS";
      REG_INSERTS:    return "INSERTS";
      default:        return $sformatf("offset %03h", offset);
    endcase
  endfunction

  // xorshift, so runs repeat on any simulator
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
