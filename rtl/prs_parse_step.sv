module prs_parse_step
  import prs_types::*;
#(
  parameter bit LIVE_THIRD_BEAT = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_enable,
  input  logic                   token_in,
  // each configuration reads only one source of the third beat
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [767:0]           window_load,
  input  logic [255:0]           live_beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  walk_state_t            state_in,
  input  logic [PREPARED_TABLE_WIDTH-1:0] match_table,
  output logic                   token_out,
  output logic [767:0]           window,
  output walk_state_t            state_out
);

  logic         extract_token;
  logic         decode_token;
  logic         window_clock;
  logic         extract_clock;
  logic         state_clock;
  logic [511:0] window_low;
  logic [255:0] third_beat;

  logic [7:0]   field_position;
  logic [255:0] lower_beat;
  logic [119:0] upper_beat;
  logic [375:0] beat_pair;
  logic [247:0] rotate_16;
  logic [183:0] rotate_8;
  logic [151:0] rotate_4;
  logic [135:0] rotate_2;
  logic [127:0] rotated;
  logic [127:0] extracted;
  logic         tag_fault;
  logic         held_tag_fault;

  logic [9:1]   kind_one_hot;
  logic [9:1]   held_kind;
  logic [1:0]   field_class;
  logic [1:0]   held_class;
  logic [5:0]   protocol_offset;
  logic [7:0]   protocol_position;
  logic [263:0] protocol_pair;
  logic [135:0] protocol_rotate_16;
  logic [71:0]  protocol_rotate_8;
  logic [39:0]  protocol_rotate_4;
  logic [23:0]  protocol_rotate_2;
  logic [15:0]  protocol_bytes;
  logic [15:0]  protocol_field;
  logic [15:0]  field;
  logic [6:0]   ethertype_offset;
  logic [6:0]   ethertype_position;
  logic [7:0]   ip_origin;
  logic [7:0]   ip_base;

  logic [7:0]   header_byte [16];
  logic [6:0]   start;
  logic [6:0]   walked_length;
  logic [6:0]   header_end;
  logic [7:0]   ipv4_end;
  logic [11:0]  extension_end;
  logic [15:0]  ip_length;
  logic [5:0]   ipv4_length;
  logic [11:0]  extension_length;
  logic [15:0]  ipv4_total;
  logic [6:0]   after_ethertype;
  logic [63:0]  channel;
  logic [31:0]  spi;
  logic [1:0]   esp_security;
  logic         window_fault;
  logic         header_fault;
  logic         fragment_fault;
  logic         terminal;
  logic         match_hit;
  logic [3:0]   match_kind;
  logic [5:0]   match_tag_length;
  logic [5:0]   match_tag_position;
  logic         match_tag_kind;
  logic         match_payload_kind;
  logic         match_extension_kind;
  walk_state_t  next_state;

  // frame tokens
  always_ff @(posedge clk) begin
    if (reset) begin
      extract_token <= 1'b0;
      decode_token <= 1'b0;
    end else begin
      extract_token <= token_in;
      decode_token <= extract_token;
    end
  end

  assign token_out = decode_token;

  // window register, loaded once a frame and held for its extract and decode cycles
  prs_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (token_in),
    .test_enable (scan_enable),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_low <= window_load[511:0];
  end

  // the first step extracts before beat 2 is registered and takes it from the mac_ port
  if (LIVE_THIRD_BEAT) begin : gen_live
    assign third_beat = live_beat;
    assign window = {256'd0, window_low};
  end else begin : gen_held
    logic [255:0] window_high;
    always_ff @(posedge window_clock) begin
      window_high <= window_load[767:512];
    end
    assign third_beat = window_high;
    assign window = {window_high, window_low};
  end

  // extract offset, the ethertype of a programmable tag rather than its start
  assign field_position = {1'b0, state_in.start} + ((state_in.kind == KIND_TAG) ? {2'd0, state_in.tag_position} : 8'd0);

  // a programmable tag's window check is made here, since its length comes with the walk state
  assign tag_fault = ({1'b0, state_in.start} + {2'd0, state_in.tag_length} > 8'(WINDOW_BYTES))
                  || (field_position + 8'd2 > 8'(WINDOW_BYTES));

  // beat select, of the upper beat only the 15 bytes that a 16-byte field can reach
  always_comb begin
    case (field_position[7:5])
      3'd0: begin
        lower_beat = window_low[255:0];
        upper_beat = window_low[375:256];
      end
      3'd1: begin
        lower_beat = window_low[511:256];
        upper_beat = third_beat[119:0];
      end
      3'd2: begin
        lower_beat = third_beat;
        upper_beat = 120'd0;
      end
      default: begin
        lower_beat = 256'd0;
        upper_beat = 120'd0;
      end
    endcase
  end

  // byte rotate, each stage keeping the bytes that the later stages can reach
  assign beat_pair = {upper_beat, lower_beat};
  assign rotate_16 = field_position[4] ? beat_pair[128 +: 248] : beat_pair[0 +: 248];
  assign rotate_8 = field_position[3] ? rotate_16[64 +: 184] : rotate_16[0 +: 184];
  assign rotate_4 = field_position[2] ? rotate_8[32 +: 152] : rotate_8[0 +: 152];
  assign rotate_2 = field_position[1] ? rotate_4[16 +: 136] : rotate_4[0 +: 136];
  assign rotated = field_position[0] ? rotate_2[8 +: 128] : rotate_2[0 +: 128];

  // header kind, field class and next-protocol offset, all known from the walk state alone
  always_comb begin
    for (int k = 1; k < 10; k++) begin
      kind_one_hot[k] = state_in.kind == 4'(k);
    end
  end

  always_comb begin
    field_class = CLASS_NONE;
    protocol_offset = 6'd0;
    case (state_in.kind)
      KIND_VLAN: begin
        field_class = CLASS_ETHERTYPE;
        protocol_offset = 6'd4;
      end
      KIND_IPV4: begin
        field_class = CLASS_PROTOCOL;
        protocol_offset = 6'd9;
      end
      KIND_IPV6: begin
        field_class = CLASS_PROTOCOL;
        protocol_offset = 6'd6;
      end
      KIND_EXTENSION: begin
        field_class = CLASS_PROTOCOL;
      end
      KIND_UDP: begin
        field_class = CLASS_PORT;
        protocol_offset = 6'd2;
      end
      KIND_TAG: begin
        field_class = CLASS_ETHERTYPE;
        protocol_offset = state_in.tag_position;
      end
      default: begin
      end
    endcase
  end

  assign protocol_position = {1'b0, state_in.start} + {2'd0, protocol_offset};

  // next-protocol field, two bytes taken straight from the window so that the decode starts at a register
  always_comb begin
    case (protocol_position[7:5])
      3'd0: protocol_pair = window_low[263:0];
      3'd1: protocol_pair = {third_beat[7:0], window_low[511:256]};
      3'd2: protocol_pair = {8'd0, third_beat};
      default: protocol_pair = 264'd0;
    endcase
  end

  assign protocol_rotate_16 = protocol_position[4] ? protocol_pair[128 +: 136] : protocol_pair[0 +: 136];
  assign protocol_rotate_8 = protocol_position[3] ? protocol_rotate_16[64 +: 72] : protocol_rotate_16[0 +: 72];
  assign protocol_rotate_4 = protocol_position[2] ? protocol_rotate_8[32 +: 40] : protocol_rotate_8[0 +: 40];
  assign protocol_rotate_2 = protocol_position[1] ? protocol_rotate_4[16 +: 24] : protocol_rotate_4[0 +: 24];
  assign protocol_bytes = protocol_position[0] ? protocol_rotate_2[8 +: 16] : protocol_rotate_2[0 +: 16];

  // an IP protocol is compared with its upper byte zero
  assign protocol_field = (field_class == CLASS_PROTOCOL) ? {8'd0, protocol_bytes[7:0]}
                                                          : {protocol_bytes[7:0], protocol_bytes[15:8]};

  // a tag's next ethertype lies at its entry's position, any other at the header start plus 4
  assign ethertype_offset = (state_in.kind == KIND_TAG) ? field_position[6:0] : state_in.start + 7'd4;

  // IPv6 counts its payload length from the end of its 40-byte header
  assign ip_origin = {1'b0, state_in.start} + ((state_in.kind == KIND_IPV4) ? 8'd0 : 8'd40);

  // extracted field register, with the decode's view of the walk state beside it
  prs_clock_gate u_extract_gate (
    .clk         (clk),
    .enable      (extract_token),
    .test_enable (scan_enable),
    .gated_clk   (extract_clock)
  );

  always_ff @(posedge extract_clock) begin
    extracted <= rotated;
    held_tag_fault <= tag_fault;
    held_kind <= kind_one_hot;
    held_class <= field_class;
    field <= protocol_field;
    ethertype_position <= ethertype_offset;
    ip_base <= ip_origin;
  end

  // header fields
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      header_byte[k] = extracted[8*k +: 8];
    end
  end

  assign start = state_in.start;
  assign ipv4_length = {header_byte[0][3:0], 2'b00};
  assign extension_length = ({4'd0, header_byte[1]} + 12'd1) << 3;
  assign ipv4_total = {header_byte[2], header_byte[3]};
  assign ip_length = held_kind[KIND_IPV4] ? ipv4_total : {header_byte[4], header_byte[5]};
  assign after_ethertype = ethertype_position + 7'd2;
  assign spi = {header_byte[0], header_byte[1], header_byte[2], header_byte[3]};

  // an implicit sci is the source address and port 1
  assign channel = header_byte[2][5]
                 ? {header_byte[8], header_byte[9], header_byte[10], header_byte[11],
                    header_byte[12], header_byte[13], header_byte[14], header_byte[15]}
                 : {window_low[55:48], window_low[63:56], window_low[71:64], window_low[79:72],
                    window_low[87:80], window_low[95:88], 16'h0001};

  always_comb begin
    if (state_in.ip_kind == IP_NONE) begin
      esp_security = SECURITY_NONE;
    end else if (!state_in.from_port) begin
      esp_security = SECURITY_ESP;
    end else if (spi == 32'd0) begin
      esp_security = SECURITY_NONE;
    end else begin
      esp_security = SECURITY_ESP_UDP;
    end
  end

  // walked bytes and checks of the current header
  always_comb begin
    walked_length = 7'd0;
    header_fault = 1'b0;
    fragment_fault = 1'b0;
    terminal = !(held_kind[KIND_VLAN] || held_kind[KIND_IPV4] || held_kind[KIND_IPV6]
                 || held_kind[KIND_EXTENSION] || held_kind[KIND_UDP] || held_kind[KIND_TAG]);
    // a vlan tag is walked from its own ethertype through the next one, which must lie in the window
    if (held_kind[KIND_VLAN]) begin
      walked_length = 7'd6;
    end
    if (held_kind[KIND_SECTAG]) begin
      walked_length = header_byte[2][5] ? 7'd16 : 7'd8;
      header_fault = header_byte[2][7] || (header_byte[3][5:0] >= 6'd48);
    end
    if (held_kind[KIND_IPV4]) begin
      walked_length = {1'b0, ipv4_length};
      header_fault = (header_byte[0][7:4] != 4'd4) || (header_byte[0][3:0] < 4'd5) || (ipv4_total < {10'd0, ipv4_length});
      fragment_fault = header_byte[6][5] || ({header_byte[6][4:0], header_byte[7]} != 13'd0);
    end
    if (held_kind[KIND_IPV6]) begin
      walked_length = 7'd40;
      header_fault = header_byte[0][7:4] != 4'd6;
    end
    if (held_kind[KIND_EXTENSION]) begin
      walked_length = extension_length[6:0];
    end
    if (held_kind[KIND_UDP]) begin
      walked_length = 7'd8;
    end
    if (held_kind[KIND_ESP]) begin
      walked_length = 7'd4;
    end
    if (held_kind[KIND_TAG]) begin
      walked_length = {1'b0, state_in.tag_length};
    end
    if (held_kind[KIND_FRAGMENT]) begin
      walked_length = 7'd8;
      fragment_fault = 1'b1;
    end
  end

  // walked end, used only where the header lies in the window
  assign header_end = start + walked_length;
  assign ipv4_end = {1'b0, start} + {2'd0, ipv4_length};
  assign extension_end = {5'd0, start} + extension_length;

  // window check per kind against the start, so that it waits on no length mux
  assign window_fault = (held_kind[KIND_VLAN] && (start > 7'(WINDOW_BYTES - 6)))
                     || (held_kind[KIND_SECTAG] && (start > (header_byte[2][5] ? 7'(WINDOW_BYTES - 16) : 7'(WINDOW_BYTES - 8))))
                     || (held_kind[KIND_IPV4] && ((ipv4_end > 8'(WINDOW_BYTES)) || (start > 7'(WINDOW_BYTES - 20))))
                     || (held_kind[KIND_IPV6] && (start > 7'(WINDOW_BYTES - 40)))
                     || (held_kind[KIND_EXTENSION] && (extension_end > 12'(WINDOW_BYTES)))
                     || (held_kind[KIND_UDP] && (start > 7'(WINDOW_BYTES - 8)))
                     || (held_kind[KIND_ESP] && (start > 7'(WINDOW_BYTES - 4)))
                     || (held_kind[KIND_TAG] && held_tag_fault)
                     || (held_kind[KIND_FRAGMENT] && (start > 7'(WINDOW_BYTES - 8)));

  // next protocol
  prs_table_match u_match (
    .match_table    (match_table),
    .field_class    (held_class),
    .field          (field),
    .hit            (match_hit),
    .kind           (match_kind),
    .tag_length     (match_tag_length),
    .tag_position   (match_tag_position),
    .tag_kind       (match_tag_kind),
    .payload_kind   (match_payload_kind),
    .extension_kind (match_extension_kind)
  );

  // next walk state. Position and kind matter only while the walk goes on, and the captured
  // fields only without an exception, so neither waits on the checks.
  always_comb begin
    next_state = state_in;
    if (!state_in.done) begin
      next_state.kind = match_kind;
      next_state.tag_length = match_tag_length;
      next_state.tag_position = match_tag_position;
      next_state.from_port = held_class == CLASS_PORT;
      if (held_class != CLASS_ETHERTYPE) begin
        next_state.start = header_end;
      end else if (match_tag_kind) begin
        next_state.start = ethertype_position;
      end else begin
        next_state.start = after_ethertype;
      end

      // walk end
      next_state.done = window_fault || header_fault || fragment_fault || terminal
                     || !match_hit || match_payload_kind || (held_kind[KIND_IPV4] && match_extension_kind);
      if (window_fault) begin
        next_state.exception = EXCEPTION_WINDOW;
      end else if (header_fault) begin
        next_state.exception = EXCEPTION_HEADER;
      end else if (fragment_fault) begin
        next_state.exception = EXCEPTION_FRAGMENT;
      end
      if (!window_fault && (header_end > state_in.walked_end)) begin
        next_state.walked_end = header_end;
      end

      // captured fields
      if (held_kind[KIND_VLAN] && !state_in.vlan_seen) begin
        next_state.vlan_seen = 1'b1;
        next_state.vlan_id = {header_byte[2][3:0], header_byte[3]};
      end
      if (held_kind[KIND_SECTAG]) begin
        next_state.security = SECURITY_MACSEC;
        next_state.security_start = start;
        next_state.security_end = header_end;
        next_state.short_length = header_byte[3][5:0];
        next_state.encrypted = header_byte[2][3];
        next_state.association = header_byte[2][1:0];
        next_state.security_field = channel;
      end
      if (held_kind[KIND_IPV4]) begin
        next_state.ip_kind = IP_VERSION4;
      end
      if (held_kind[KIND_IPV6]) begin
        next_state.ip_kind = IP_VERSION6;
      end
      if (held_kind[KIND_IPV4] || held_kind[KIND_IPV6]) begin
        next_state.ip_stop = {9'd0, ip_base} + {1'b0, ip_length};
      end
      if (held_kind[KIND_ESP]) begin
        next_state.security = esp_security;
        next_state.security_start = start;
        next_state.security_field = {32'd0, spi};
      end
    end
  end

  // walk state register, held for the next step's two cycles
  prs_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (decode_token),
    .test_enable (scan_enable),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    state_out <= next_state;
  end

endmodule
