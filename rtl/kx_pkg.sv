// Karnali-XP shared types and constants
package kx_pkg;

  localparam int WAYS = 3;
  localparam int SETS = 256;
  localparam int WINDOW_BYTES = 32;
  localparam int NAME_BYTES = 32;
  localparam int ID_BITS = 10;
  localparam logic [9:0] NO_ID = 10'((WAYS - 1) * SETS + SETS - 1);

  // classifier states
  typedef enum logic [3:0] {
    ST_TEXT   = 4'd0,
    ST_LT     = 4'd1,
    ST_SELEM  = 4'd2,
    ST_SATTRS = 4'd3,
    ST_ANAME  = 4'd4,
    ST_AEQ    = 4'd5,
    ST_DQ     = 4'd6,
    ST_SQ     = 4'd7,
    ST_ETAG   = 4'd8,
    ST_BANG   = 4'd9,
    ST_CMT0   = 4'd10,
    ST_CMT1   = 4'd11,
    ST_CMT    = 4'd12,
    ST_CDATA  = 4'd13,
    ST_PI0    = 4'd14,
    ST_PI     = 4'd15
  } state_t;

  // byte classes
  typedef enum logic [2:0] {
    CLASS_MARKUP    = 3'd0,
    CLASS_ATTRIBUTE = 3'd1,
    CLASS_CHARDATA  = 3'd2,
    CLASS_COMMENT   = 3'd3,
    CLASS_CDATA     = 3'd4
  } byte_class_t;

  // lookup kinds
  localparam logic [1:0] KIND_ELEM  = 2'd0;
  localparam logic [1:0] KIND_ATTR  = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;
  localparam logic [1:0] KIND_VALUE = 2'd3;

  // tag closes
  localparam logic [1:0] CLOSE_NONE  = 2'd0;
  localparam logic [1:0] CLOSE_START = 2'd1;
  localparam logic [1:0] CLOSE_EMPTY = 2'd2;
  localparam logic [1:0] CLOSE_END   = 2'd3;

  // event types
  localparam logic [3:0] EV_START   = 4'd1;
  localparam logic [3:0] EV_END     = 4'd2;
  localparam logic [3:0] EV_ATTR    = 4'd3;
  localparam logic [3:0] EV_NSDECL  = 4'd4;
  localparam logic [3:0] EV_TEXT    = 4'd5;
  localparam logic [3:0] EV_DOC_END = 4'd6;
  localparam logic [3:0] EV_ERROR   = 4'd7;

  // error classes
  localparam int ERR_PROTOCOL      = 0;
  localparam int ERR_SYNTAX        = 1;
  localparam int ERR_MISMATCH      = 2;
  localparam int ERR_UNDERFLOW     = 3;
  localparam int ERR_UNCLOSED      = 4;
  localparam int ERR_DUP_ATTR      = 5;
  localparam int ERR_DUP_EXPANDED  = 6;
  localparam int ERR_UNBOUND       = 7;
  localparam int ERR_DEPTH         = 8;
  localparam int ERR_ATTR_OVERFLOW = 9;
  localparam int ERR_TABLE_FULL    = 10;
  localparam int ERR_LONG_NAME     = 11;
  localparam int ERR_NS_OVERFLOW   = 12;
  localparam int ERR_RESERVED      = 13;

  // marks before or after a slot's lookup
  typedef struct packed {
    logic              vend;
    logic              empty_value;
    logic [1:0]        close;
    logic signed [6:0] text;
  } region_t;

  // extractor to symbol table
  typedef struct packed {
    logic         valid;
    logic         lookup;
    logic [1:0]   kind;
    logic         prefix;
    logic         first;
    logic         long_name;
    logic         xml_uri;
    logic         xmlns_uri;
    logic [255:0] key;
    logic [5:0]   length;
    logic [7:0]   set_index;
    logic [23:0]  signature;
    region_t      pre;
    region_t      post;
    logic [15:0]  errors;
    logic         window_first;
    logic [5:0]   window_bytes;
    logic         document_end;
    logic         unclosed_state;
  } slot_t;

  // symbol table to checker
  typedef struct packed {
    logic        valid;
    logic        lookup;
    logic [1:0]  kind;
    logic        prefix;
    logic        first;
    logic        long_name;
    logic        xml_uri;
    logic        xmlns_uri;
    logic [9:0]  id;
    logic        inserted;
    logic        full;
    region_t     pre;
    region_t     post;
    logic [15:0] errors;
    logic        window_first;
    logic [5:0]  window_bytes;
    logic        document_end;
    logic        unclosed_state;
  } token_t;

  // set index and signature of a zero-filled key
  function automatic logic [31:0] key_hash(input logic [255:0] key, input logic [5:0] length);
    logic [31:0] h;
    logic [31:0] byte_word;
    h = 32'(length) * 32'h9E3779B1;
    for (int i = 0; i < NAME_BYTES; i++) begin
      byte_word = {24'd0, key[8*i +: 8]};
      h = h ^ ((byte_word << ((5 * i) % 32)) | (byte_word >> ((32 - (5 * i) % 32) % 32)));
    end
    return h;
  endfunction

  function automatic logic [7:0] hash_set(input logic [31:0] h);
    return h[7:0] ^ h[15:8] ^ h[23:16] ^ h[31:24];
  endfunction

  function automatic logic [23:0] hash_signature(input logic [31:0] h);
    return h[23:0];
  endfunction

  // A string literal has its first character in its top byte, so we reverse it
  // to put byte 0 of a name in bits 7:0, as on the stream. Icarus cannot run
  // string methods in a constant function, which is why no string type is used.
  function automatic logic [511:0] text_bytes(input logic [511:0] text, input int length);
    logic [511:0] bytes;
    bytes = '0;
    for (int i = 0; i < length; i++) begin
      bytes[8*i +: 8] = text[8*(length - 1 - i) +: 8];
    end
    return bytes;
  endfunction

  // key of a short name: byte 0 first, zero-filled
  function automatic logic [255:0] text_key(input logic [511:0] bytes, input int length);
    logic [255:0] key;
    key = '0;
    for (int i = 0; i < length && i < NAME_BYTES; i++) begin
      key[8*i +: 8] = bytes[8*i +: 8];
    end
    return key;
  endfunction

  // folded key of a value over 32 bytes: marker, length, 30-byte XOR fold
  function automatic logic [255:0] folded_key(input logic [511:0] bytes, input int length);
    logic [255:0] key;
    key = '0;
    key[7:0] = 8'hFF;
    key[15:8] = 8'(length);
    for (int n = 0; n < length; n++) begin
      key[8*(2 + n % 30) +: 8] = key[8*(2 + n % 30) +: 8] ^ bytes[8*n +: 8];
    end
    return key;
  endfunction

  // reserved names and namespaces
  localparam int XML_NAME_BYTES = 3;
  localparam int XMLNS_NAME_BYTES = 5;
  localparam int XML_URI_BYTES = 36;
  localparam int XMLNS_URI_BYTES = 29;
  localparam logic [511:0] XML_NAME = text_bytes("xml", XML_NAME_BYTES);
  localparam logic [511:0] XMLNS_NAME = text_bytes("xmlns", XMLNS_NAME_BYTES);
  localparam logic [511:0] XML_URI = text_bytes("http://www.w3.org/XML/1998/namespace", XML_URI_BYTES);
  localparam logic [511:0] XMLNS_URI = text_bytes("http://www.w3.org/2000/xmlns/", XMLNS_URI_BYTES);

  localparam logic [255:0] XML_KEY = text_key(XML_NAME, XML_NAME_BYTES);
  localparam logic [255:0] XMLNS_KEY = text_key(XMLNS_NAME, XMLNS_NAME_BYTES);
  localparam logic [255:0] XML_URI_KEY = folded_key(XML_URI, XML_URI_BYTES);
  localparam logic [255:0] XMLNS_URI_KEY = text_key(XMLNS_URI, XMLNS_URI_BYTES);
  localparam logic [5:0] XML_LENGTH = 6'd3;
  localparam logic [5:0] XMLNS_LENGTH = 6'd5;
  localparam logic [5:0] XML_URI_LENGTH = 6'd32;
  localparam logic [5:0] XMLNS_URI_LENGTH = 6'd29;

  // pinned entries land in way 0 of four distinct sets, so their IDs are their sets
  localparam logic [9:0] XML_ID = {2'd0, hash_set(key_hash(XML_KEY, XML_LENGTH))};
  localparam logic [9:0] XMLNS_ID = {2'd0, hash_set(key_hash(XMLNS_KEY, XMLNS_LENGTH))};
  localparam logic [9:0] XML_URI_ID = {2'd0, hash_set(key_hash(XML_URI_KEY, XML_URI_LENGTH))};
  localparam logic [9:0] XMLNS_URI_ID = {2'd0, hash_set(key_hash(XMLNS_URI_KEY, XMLNS_URI_LENGTH))};

endpackage
