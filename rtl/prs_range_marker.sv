module prs_range_marker
  import prs_types::*;
#(
  parameter int DELAY = 17
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,
  input  logic              descriptor_valid,
  input  frame_descriptor_t descriptor,
  input  logic              result_valid,
  input  logic              result_hit,
  input  logic [15:0]       result_sa_index,
  input  logic [3:0]        result_cipher,
  input  logic [7:0]        result_offset,
  input  logic [5:0]        result_icv_length,
  input  logic              lookahead_end,
  input  logic [5:0]        lookahead_bytes,
  // bits above the beat index are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [319:0]      buffer_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              buffer_primed,
  output logic              cry_valid,
  output logic              cry_sop,
  output logic              cry_eop,
  output logic [5:0]        cry_bytes,
  output logic              cry_err,
  output logic [255:0]      cry_data,
  output logic [31:0]       cry_auth_mask,
  output logic [31:0]       cry_dec_mask,
  output logic [31:0]       cry_icv_mask,
  output logic              cry_hit,
  output logic [1:0]        cry_kind,
  output logic [15:0]       cry_sa_index,
  output logic [3:0]        cry_cipher,
  output logic [3:0]        cry_exception,
  output logic              hit_event,
  output logic              miss_event,
  output logic              exception_event,
  output logic              late_fault_event
);

  typedef struct packed {
    logic lookup;
    logic [1:0] security;
    logic [2:0] exception;
    logic [6:0] security_start;
    logic [7:0] after_sequence;
    logic [6:0] security_end;
    logic [7:0] data_end;
    logic short_zero;
    logic encrypted;
    logic [16:0] ip_stop;
    logic stop_beyond;
    logic length_known;
    logic [8:0] fcs;
  } staged_t;

  localparam logic [15:0] FAR = 16'hFFFF;
  localparam int LINE_LENGTH = DELAY - 1;

  logic                   staged_token;
  logic                   carried_token;
  logic                   second_token;
  logic                   setup_ready_token;
  logic                   setup_token;
  logic                   first_clock;
  logic                   second_clock;
  logic                   frame_clock;
  staged_t                next_staged;
  staged_t                first_staged;
  staged_t                staged;

  logic                   macsec;
  logic                   hit;
  logic                   aead;
  logic                   gmac;
  logic [7:0]             offset_end;
  logic [8:0]             icv_end;
  logic [8:0]             data_start;
  logic [16:0]            icv_start;
  logic [15:0]            stop_position;
  logic [15:0]            icv_position;
  logic                   macsec_short;
  logic                   esp_short;
  logic                   short;
  logic [2:0]             exception;
  logic                   marks;
  logic [15:0]            auth_low;
  logic [15:0]            auth_high;
  logic [15:0]            decrypt_low;
  logic [15:0]            decrypt_high;
  logic [15:0]            icv_low;
  logic [15:0]            icv_high;
  logic [16:0]            fault_end;

  logic [15:0]            frame_auth_low;
  logic [15:0]            frame_auth_high;
  logic [15:0]            frame_decrypt_low;
  logic [15:0]            frame_decrypt_high;
  logic [15:0]            frame_icv_low;
  logic [15:0]            frame_icv_high;
  logic [16:0]            frame_fault_end;
  logic                   frame_head;
  logic                   frame_dynamic;
  logic [5:0]             frame_icv_length;
  logic                   frame_marks;
  logic                   frame_miss;
  logic                   frame_exception;
  logic [1:0]             frame_kind;
  logic [15:0]            frame_sa_index;
  logic [3:0]             frame_cipher;
  logic [2:0]             frame_code;

  logic                   line_end [1:LINE_LENGTH];
  logic [5:0]             line_bytes [1:LINE_LENGTH];
  logic                   raw_valid;
  logic                   raw_eop;
  logic [5:0]             raw_bytes;
  logic [INDEX_WIDTH-1:0] raw_index;
  logic signed [7:0]      raw_fcs_offset;
  logic [FCS_WIDTH-1:0]   raw_fcs;

  logic                   current_valid;
  logic                   current_sop;
  logic                   current_eop;
  logic [5:0]             current_bytes;
  logic                   current_err;
  logic                   current_fault;
  logic [INDEX_WIDTH-1:0] current_index;
  logic signed [7:0]      current_fcs_offset;
  logic [255:0]           current_data;

  logic [10:0]            beat;
  logic signed [7:0]      start_offset;
  logic [31:0]            before_fcs;
  logic [31:0]            before_start;
  logic [31:0]            head_bytes;
  logic [31:0]            in_auth;
  logic [31:0]            in_decrypt;
  logic [31:0]            in_icv;
  logic [31:0]            auth_mask;
  logic [31:0]            decrypt_mask;
  logic [31:0]            icv_mask;

  // byte k of the current beat lies at or beyond a bound
  function automatic logic [31:0] reached(input logic [10:0] beat_index, input logic [15:0] bound);
    logic [31:0] result;
    for (int k = 0; k < 32; k++) begin
      result[k] = (beat_index > bound[15:5]) || ((beat_index == bound[15:5]) && (5'(k) >= bound[4:0]));
    end
    return result;
  endfunction

  // descriptor stages, in step with the SA path
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_token <= 1'b0;
      carried_token <= 1'b0;
      second_token <= 1'b0;
      setup_ready_token <= 1'b0;
      setup_token <= 1'b0;
    end else begin
      staged_token <= descriptor_valid;
      carried_token <= staged_token;
      second_token <= carried_token;
      setup_ready_token <= second_token;
      setup_token <= setup_ready_token;
    end
  end

  always_comb begin
    next_staged.lookup = descriptor.lookup;
    next_staged.security = descriptor.security;
    next_staged.exception = descriptor.exception;
    next_staged.security_start = descriptor.security_start;
    next_staged.after_sequence = {1'b0, descriptor.security_start} + 8'd8;
    next_staged.security_end = descriptor.security_end;
    next_staged.data_end = {1'b0, descriptor.security_end} + {2'd0, descriptor.short_length};
    next_staged.short_zero = descriptor.short_length == 6'd0;
    next_staged.encrypted = descriptor.encrypted;
    next_staged.ip_stop = descriptor.ip_stop;
    next_staged.stop_beyond = descriptor.length_known && (descriptor.ip_stop > {8'd0, descriptor.fcs});
    next_staged.length_known = descriptor.length_known;
    next_staged.fcs = descriptor.fcs;
  end

  prs_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (staged_token),
    .test_enable (scan_enable),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_staged <= next_staged;
  end

  prs_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_token),
    .test_enable (scan_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    staged <= first_staged;
  end

  // frame setup from the SA result
  assign macsec = staged.security == SECURITY_MACSEC;
  assign hit = staged.lookup && result_valid && result_hit;
  assign aead = (result_cipher == 4'h8) || (result_cipher == 4'h9) || (result_cipher == 4'hA);
  assign gmac = result_cipher == 4'hD;

  assign offset_end = {1'b0, staged.security_end} + result_offset;
  assign icv_end = {1'b0, staged.data_end} + {3'd0, result_icv_length};
  assign macsec_short = !staged.short_zero && staged.length_known && (icv_end > staged.fcs);

  assign data_start = {1'b0, staged.after_sequence} + {1'b0, result_offset};
  assign icv_start = staged.ip_stop - {11'd0, result_icv_length};
  assign esp_short = ({8'd0, data_start} + {11'd0, result_icv_length} > staged.ip_stop) || staged.stop_beyond;
  assign stop_position = staged.ip_stop[16] ? FAR : staged.ip_stop[15:0];
  assign icv_position = icv_start[16] ? FAR : icv_start[15:0];

  assign short = hit && (macsec ? macsec_short : esp_short);

  always_comb begin
    if (staged.exception != EXCEPTION_NONE) begin
      exception = staged.exception;
    end else if (short) begin
      exception = EXCEPTION_SHORT;
    end else begin
      exception = EXCEPTION_NONE;
    end
  end

  assign marks = hit && (exception == EXCEPTION_NONE);

  // ranges as [low, high) byte positions. A MACsec ICV without a short length hangs from the FCS
  // and is placed per beat from the look-ahead.
  always_comb begin
    if (macsec) begin
      auth_low = {9'd0, staged.security_start};
      decrypt_low = staged.encrypted ? {8'd0, offset_end} : FAR;
      if (staged.short_zero) begin
        auth_high = staged.encrypted ? {8'd0, offset_end} : FAR;
        decrypt_high = FAR;
        icv_low = 16'd0;
        icv_high = FAR;
        fault_end = 17'd0;
      end else begin
        if (staged.encrypted && (offset_end < staged.data_end)) begin
          auth_high = {8'd0, offset_end};
        end else begin
          auth_high = {8'd0, staged.data_end};
        end
        decrypt_high = {8'd0, staged.data_end};
        icv_low = {8'd0, staged.data_end};
        icv_high = {7'd0, icv_end};
        fault_end = {8'd0, icv_end};
      end
    end else begin
      auth_low = {9'd0, staged.security_start};
      if (aead) begin
        auth_high = {8'd0, staged.after_sequence};
      end else if (gmac) begin
        auth_high = icv_position;
      end else begin
        auth_high = {7'd0, data_start};
      end
      decrypt_low = gmac ? FAR : {7'd0, data_start};
      decrypt_high = icv_position;
      icv_low = icv_position;
      icv_high = stop_position;
      if (aead && (result_icv_length == 6'd0) && ({8'd0, data_start} == staged.ip_stop)) begin
        fault_end = {9'd0, staged.after_sequence};
      end else begin
        fault_end = staged.ip_stop;
      end
    end
  end

  // frame registers, held while the frame's beats leave
  prs_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (setup_token),
    .test_enable (scan_enable),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame_auth_low <= auth_low;
    frame_auth_high <= auth_high;
    frame_decrypt_low <= decrypt_low;
    frame_decrypt_high <= decrypt_high;
    frame_icv_low <= icv_low;
    frame_icv_high <= icv_high;
    frame_fault_end <= fault_end;
    frame_head <= macsec;
    frame_dynamic <= macsec && staged.short_zero;
    frame_icv_length <= result_icv_length;
    frame_marks <= marks;
    frame_miss <= (exception == EXCEPTION_NONE) && (staged.security != SECURITY_NONE) && !hit;
    frame_exception <= exception != EXCEPTION_NONE;
    frame_kind <= (exception == EXCEPTION_NONE) ? staged.security : SECURITY_NONE;
    frame_sa_index <= marks ? result_sa_index : 16'd0;
    frame_cipher <= marks ? result_cipher : 4'd0;
    frame_code <= exception;
  end

  // end-of-frame look-ahead, beats j+1 and j+2 while beat j is read
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int n = 1; n <= LINE_LENGTH; n++) begin
        line_end[n] <= 1'b0;
      end
    end else begin
      line_end[1] <= lookahead_end;
      for (int n = 2; n <= LINE_LENGTH; n++) begin
        line_end[n] <= line_end[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_bytes[1] <= lookahead_bytes;
    for (int n = 2; n <= LINE_LENGTH; n++) begin
      line_bytes[n] <= line_bytes[n-1];
    end
  end

  // fcs position relative to the beat read
  assign raw_valid = buffer_word[WORD_VALID] && buffer_primed;
  assign raw_eop = raw_valid && buffer_word[WORD_EOP];
  assign raw_bytes = buffer_word[WORD_BYTES +: 6];
  assign raw_index = buffer_word[WORD_INDEX +: INDEX_WIDTH];

  always_comb begin
    if (raw_eop) begin
      raw_fcs_offset = $signed({2'd0, raw_bytes}) - 8'sd4;
    end else if (line_end[LINE_LENGTH]) begin
      raw_fcs_offset = $signed({2'd0, line_bytes[LINE_LENGTH]}) + 8'sd28;
    end else if (line_end[LINE_LENGTH-1]) begin
      raw_fcs_offset = $signed({2'd0, line_bytes[LINE_LENGTH-1]}) + 8'sd60;
    end else begin
      raw_fcs_offset = 8'sd127;
    end
  end

  assign raw_fcs = buffer_word[WORD_FCS +: FCS_WIDTH];

  // marker register
  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_sop <= 1'b0;
      current_eop <= 1'b0;
      current_bytes <= 6'd0;
      current_err <= 1'b0;
      current_fault <= 1'b0;
    end else begin
      current_valid <= raw_valid;
      current_sop <= raw_valid && buffer_word[WORD_SOP];
      current_eop <= raw_eop;
      current_bytes <= raw_valid ? raw_bytes : 6'd0;
      current_err <= raw_valid && buffer_word[WORD_ERR];
      current_fault <= raw_eop && frame_marks && (frame_fault_end > {3'd0, raw_fcs});
    end
  end

  always_ff @(posedge clk) begin
    current_index <= raw_index;
    current_fcs_offset <= raw_fcs_offset;
    current_data <= buffer_word[255:0];
  end

  // byte masks
  assign beat = {2'd0, current_index};
  assign start_offset = current_fcs_offset - $signed({2'd0, frame_icv_length});

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      before_fcs[k] = $signed(8'(k)) < current_fcs_offset;
      before_start[k] = $signed(8'(k)) < start_offset;
      head_bytes[k] = frame_head && (current_index == '0) && (k < 12);
    end
  end

  assign in_auth = reached(beat, frame_auth_low) & ~reached(beat, frame_auth_high) & ({32{!frame_dynamic}} | before_start);
  assign in_decrypt = reached(beat, frame_decrypt_low) & ~reached(beat, frame_decrypt_high) & ({32{!frame_dynamic}} | before_start);
  assign in_icv = reached(beat, frame_icv_low) & ~reached(beat, frame_icv_high) & ({32{!frame_dynamic}} | ~before_start);

  assign auth_mask = {32{current_valid && frame_marks}} & before_fcs & (head_bytes | in_auth);
  assign decrypt_mask = {32{current_valid && frame_marks}} & before_fcs & in_decrypt;
  assign icv_mask = {32{current_valid && frame_marks}} & before_fcs & in_icv;

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      cry_valid <= 1'b0;
      cry_sop <= 1'b0;
      cry_eop <= 1'b0;
      cry_bytes <= 6'd0;
      cry_err <= 1'b0;
      cry_auth_mask <= 32'd0;
      cry_dec_mask <= 32'd0;
      cry_icv_mask <= 32'd0;
      cry_hit <= 1'b0;
      cry_kind <= 2'd0;
      cry_sa_index <= 16'd0;
      cry_cipher <= 4'd0;
      cry_exception <= 4'd0;
      hit_event <= 1'b0;
      miss_event <= 1'b0;
      exception_event <= 1'b0;
      late_fault_event <= 1'b0;
    end else begin
      cry_valid <= current_valid;
      cry_sop <= current_sop;
      cry_eop <= current_eop;
      cry_bytes <= current_bytes;
      cry_err <= current_err || current_fault;
      cry_auth_mask <= auth_mask;
      cry_dec_mask <= decrypt_mask;
      cry_icv_mask <= icv_mask;
      cry_hit <= current_sop && frame_marks;
      cry_kind <= current_sop ? frame_kind : 2'd0;
      cry_sa_index <= current_sop ? frame_sa_index : 16'd0;
      cry_cipher <= current_sop ? frame_cipher : 4'd0;
      cry_exception <= current_sop ? {1'b0, frame_code} : 4'd0;
      hit_event <= current_sop && frame_marks;
      miss_event <= current_sop && frame_miss;
      exception_event <= current_sop && frame_exception;
      late_fault_event <= current_fault;
    end
  end

  always_ff @(posedge clk) begin
    cry_data <= current_data;
  end

  // a frame's setup meets its first beat, and its lookup result
  setup_meets_sop : assert property (@(posedge clk) disable iff (reset) setup_token == (raw_valid && buffer_word[WORD_SOP]));

  setup_meets_result : assert property (@(posedge clk) disable iff (reset) !setup_token || (result_valid == staged.lookup));

endmodule
