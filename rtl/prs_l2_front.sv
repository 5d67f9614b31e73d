module prs_l2_front
  import prs_types::*;
(
  input  logic                   clk,
  input  logic                   scan_enable,
  input  logic                   frame_start,
  input  logic [255:0]           beat_data,
  input  logic [PREPARED_TABLE_WIDTH-1:0] match_table,
  output walk_state_t            state
);

  logic [7:0]  frame_byte [22];
  logic [15:0] ethertype [3];
  logic        type_hit [3];
  logic [3:0]  type_kind [3];
  logic [5:0]  type_tag_length [3];
  logic [5:0]  type_tag_position [3];
  logic        type_tag_kind [3];
  logic        type_payload_kind [3];
  // the ethertype class has no extension rule
  /* verilator lint_off UNUSEDSIGNAL */
  logic        type_extension_kind [3];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  type_class;
  logic        outer_vlan;
  logic        inner_vlan;
  logic [1:0]  last;
  logic [6:0]  position;
  walk_state_t next_state;
  logic        state_clock;

  always_comb begin
    for (int k = 0; k < 22; k++) begin
      frame_byte[k] = beat_data[8*k +: 8];
    end
  end

  // ethertypes at bytes 12, 16 and 20, matched in parallel
  assign ethertype[0] = {frame_byte[12], frame_byte[13]};
  assign ethertype[1] = {frame_byte[16], frame_byte[17]};
  assign ethertype[2] = {frame_byte[20], frame_byte[21]};

  assign type_class = CLASS_ETHERTYPE;

  for (genvar t = 0; t < 3; t++) begin : gen_type
    prs_table_match u_match (
      .match_table    (match_table),
      .field_class    (type_class),
      .field          (ethertype[t]),
      .hit            (type_hit[t]),
      .kind           (type_kind[t]),
      .tag_length     (type_tag_length[t]),
      .tag_position   (type_tag_position[t]),
      .tag_kind       (type_tag_kind[t]),
      .payload_kind   (type_payload_kind[t]),
      .extension_kind (type_extension_kind[t])
    );
  end

  // up to two vlan tags
  assign outer_vlan = type_hit[0] && (type_kind[0] == KIND_VLAN);
  assign inner_vlan = outer_vlan && type_hit[1] && (type_kind[1] == KIND_VLAN);
  assign last = inner_vlan ? 2'd2 : outer_vlan ? 2'd1 : 2'd0;
  assign position = 7'd12 + {3'd0, last, 2'd0};

  always_comb begin
    next_state = '0;
    next_state.done = !type_hit[last] || type_payload_kind[last];
    next_state.kind = type_kind[last];
    next_state.start = type_tag_kind[last] ? position : position + 7'd2;
    next_state.tag_length = type_tag_length[last];
    next_state.tag_position = type_tag_position[last];
    next_state.walked_end = position + 7'd2;
    next_state.vlan_seen = outer_vlan;
    next_state.vlan_id = {frame_byte[14][3:0], frame_byte[15]};
  end

  // state register, held until the next frame
  prs_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_enable),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    state <= next_state;
  end

endmodule
