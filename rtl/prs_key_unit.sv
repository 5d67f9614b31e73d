module prs_key_unit
  import prs_types::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,
  input  logic              token_in,
  // the walk position fields are spent once the walk has ended
  /* verilator lint_off UNUSEDSIGNAL */
  input  walk_state_t       state_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              summary_gap,
  input  logic              summary_known,
  input  logic [8:0]        summary_fcs,
  input  logic              lookup_enable,
  input  logic [11:0]       default_interface,
  output logic              lookup_valid,
  output logic [66:0]       lookup_key,
  output logic [7:0]        lookup_set,
  output logic              descriptor_valid,
  output frame_descriptor_t descriptor
);

  logic              key_token;
  logic              key_clock;
  logic              walk_short;
  logic [2:0]        exception;
  logic [1:0]        security;
  logic              lookup;
  logic [11:0]       interface_index;
  logic [66:0]       key;
  frame_descriptor_t next_descriptor;

  function automatic logic [7:0] crc8(input logic [66:0] value);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int b = 66; b >= 0; b--) begin
      feedback = crc[7] ^ value[b];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      key_token <= 1'b0;
      lookup_valid <= 1'b0;
      descriptor_valid <= 1'b0;
    end else begin
      key_token <= token_in;
      lookup_valid <= key_token && lookup;
      descriptor_valid <= key_token;
    end
  end

  // final exception, a gap first and then the first cause met in the walk
  assign walk_short = summary_known && ({2'd0, state_in.walked_end} > summary_fcs);

  always_comb begin
    if (summary_gap) begin
      exception = EXCEPTION_GAP;
    end else if (walk_short) begin
      exception = EXCEPTION_SHORT;
    end else if (state_in.exception != EXCEPTION_NONE) begin
      exception = state_in.exception;
    end else if (!state_in.done) begin
      exception = EXCEPTION_STEPS;
    end else begin
      exception = EXCEPTION_NONE;
    end
  end

  assign security = (exception == EXCEPTION_NONE) ? state_in.security : SECURITY_NONE;
  assign lookup = (security != SECURITY_NONE) && lookup_enable;

  // key
  assign interface_index = state_in.vlan_seen ? state_in.vlan_id : default_interface;
  assign key = (security == SECURITY_MACSEC)
             ? {1'b1, state_in.security_field, state_in.association}
             : {1'b0, 21'd0, interface_index, state_in.ip_kind == IP_VERSION6, state_in.security_field[31:0]};

  always_comb begin
    next_descriptor.lookup = lookup;
    next_descriptor.security = security;
    next_descriptor.exception = exception;
    next_descriptor.security_start = state_in.security_start;
    next_descriptor.security_end = state_in.security_end;
    next_descriptor.short_length = state_in.short_length;
    next_descriptor.encrypted = state_in.encrypted;
    next_descriptor.ip_stop = state_in.ip_stop;
    next_descriptor.length_known = summary_known;
    next_descriptor.fcs = summary_fcs;
  end

  // key register, held for the two cycles until the next frame
  prs_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_token),
    .test_enable (scan_enable),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    lookup_key <= key;
    descriptor <= next_descriptor;
  end

  // set index
  assign lookup_set = crc8(lookup_key);

endmodule
