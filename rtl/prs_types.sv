package prs_types;

  // parse table
  localparam int TABLE_ENTRIES = 32;
  localparam int ENTRY_WIDTH = 51;
  localparam int TABLE_WIDTH = TABLE_ENTRIES * ENTRY_WIDTH;

  // prepared entry, with the bits a field must have as one and as zero, the classes it answers
  // and its result with the kind flags decoded
  localparam int PREPARED_WIDTH = 54;
  localparam int PREPARED_TABLE_WIDTH = TABLE_ENTRIES * PREPARED_WIDTH;

  // header kinds
  localparam logic [3:0] KIND_PAYLOAD = 4'd0;
  localparam logic [3:0] KIND_VLAN = 4'd1;
  localparam logic [3:0] KIND_SECTAG = 4'd2;
  localparam logic [3:0] KIND_IPV4 = 4'd3;
  localparam logic [3:0] KIND_IPV6 = 4'd4;
  localparam logic [3:0] KIND_EXTENSION = 4'd5;
  localparam logic [3:0] KIND_UDP = 4'd6;
  localparam logic [3:0] KIND_ESP = 4'd7;
  localparam logic [3:0] KIND_TAG = 4'd8;
  localparam logic [3:0] KIND_FRAGMENT = 4'd9;

  // field classes
  localparam logic [1:0] CLASS_ETHERTYPE = 2'd0;
  localparam logic [1:0] CLASS_PROTOCOL = 2'd1;
  localparam logic [1:0] CLASS_PORT = 2'd2;
  localparam logic [1:0] CLASS_NONE = 2'd3;

  // security header found
  localparam logic [1:0] SECURITY_NONE = 2'd0;
  localparam logic [1:0] SECURITY_MACSEC = 2'd1;
  localparam logic [1:0] SECURITY_ESP = 2'd2;
  localparam logic [1:0] SECURITY_ESP_UDP = 2'd3;

  // ip header kinds
  localparam logic [1:0] IP_NONE = 2'd0;
  localparam logic [1:0] IP_VERSION4 = 2'd1;
  localparam logic [1:0] IP_VERSION6 = 2'd2;

  // exception codes
  localparam logic [2:0] EXCEPTION_NONE = 3'd0;
  localparam logic [2:0] EXCEPTION_WINDOW = 3'd1;
  localparam logic [2:0] EXCEPTION_SHORT = 3'd2;
  localparam logic [2:0] EXCEPTION_FRAGMENT = 3'd3;
  localparam logic [2:0] EXCEPTION_HEADER = 3'd4;
  localparam logic [2:0] EXCEPTION_STEPS = 3'd5;
  localparam logic [2:0] EXCEPTION_GAP = 3'd6;

  // outer window
  localparam int WINDOW_BYTES = 96;

  // delay buffer word
  localparam int WORD_VALID = 256;
  localparam int WORD_SOP = 257;
  localparam int WORD_EOP = 258;
  localparam int WORD_BYTES = 259;
  localparam int WORD_ERR = 265;
  localparam int WORD_INDEX = 266;
  localparam int INDEX_WIDTH = 9;
  localparam int WORD_FCS = 275;
  localparam int FCS_WIDTH = 14;

  function automatic logic [PREPARED_WIDTH-1:0] prepare_entry(input logic [ENTRY_WIDTH-1:0] entry);
    logic [3:0] kind;
    logic [2:0] answers;
    kind = entry[38:35];
    for (int c = 0; c < 3; c++) begin
      answers[c] = entry[32] && (entry[34:33] == 2'(c));
    end
    return {entry[15:0] & entry[31:16],
            ~entry[15:0] & entry[31:16],
            answers,
            kind,
            entry[44:39],
            entry[50:45],
            (kind == KIND_VLAN) || (kind == KIND_SECTAG) || (kind == KIND_TAG),
            (kind == KIND_PAYLOAD) || (kind > KIND_FRAGMENT),
            (kind == KIND_EXTENSION) || (kind == KIND_FRAGMENT)};
  endfunction

  // walk state handed from the L2 front through the parse steps
  typedef struct packed {
    logic done;
    logic [3:0] kind;
    logic [6:0] start;
    logic [5:0] tag_length;
    logic [5:0] tag_position;
    logic from_port;
    logic [2:0] exception;
    logic [6:0] walked_end;
    logic vlan_seen;
    logic [11:0] vlan_id;
    logic [1:0] ip_kind;
    logic [16:0] ip_stop;
    logic [1:0] security;
    logic [6:0] security_start;
    logic [6:0] security_end;
    logic [5:0] short_length;
    logic encrypted;
    logic [1:0] association;
    logic [63:0] security_field;
  } walk_state_t;

  // frame descriptor handed from the key unit to the range marker
  typedef struct packed {
    logic lookup;
    logic [1:0] security;
    logic [2:0] exception;
    logic [6:0] security_start;
    logic [6:0] security_end;
    logic [5:0] short_length;
    logic encrypted;
    logic [16:0] ip_stop;
    logic length_known;
    logic [8:0] fcs;
  } frame_descriptor_t;

endpackage
