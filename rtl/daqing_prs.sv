module daqing_prs
  import prs_types::*;
#(
  parameter int PARSE_STEPS = 4
) (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         clk_transit,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         mac_valid,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [5:0]   mac_bytes,
  input  logic         mac_err,
  input  logic [255:0] mac_data,
  output logic         cry_valid,
  output logic         cry_sop,
  output logic         cry_eop,
  output logic [5:0]   cry_bytes,
  output logic         cry_err,
  output logic [255:0] cry_data,
  output logic [31:0]  cry_auth_mask,
  output logic [31:0]  cry_dec_mask,
  output logic [31:0]  cry_icv_mask,
  output logic         cry_hit,
  output logic [1:0]   cry_kind,
  output logic [15:0]  cry_sa_index,
  output logic [3:0]   cry_cipher,
  output logic [3:0]   cry_exception,
  input  logic         pt_valid,
  input  logic         pt_sop,
  input  logic         pt_eop,
  input  logic [5:0]   pt_bytes,
  input  logic         pt_err,
  input  logic [255:0] pt_data,
  input  logic [1:0]   pt_kind,
  input  logic [7:0]   pt_proto,
  input  logic         pt_decrypted,
  input  logic [15:0]  pt_sa_index,
  output logic         cls_valid,
  output logic         cls_sop,
  output logic         cls_eop,
  output logic [5:0]   cls_bytes,
  output logic         cls_err,
  output logic [255:0] cls_data,
  output logic [1:0]   cls_l3_kind,
  output logic [5:0]   cls_l3_offset,
  output logic [1:0]   cls_l4_kind,
  output logic [5:0]   cls_l4_offset,
  output logic [7:0]   cls_proto,
  output logic [15:0]  cls_src_port,
  output logic [15:0]  cls_dst_port,
  output logic [15:0]  cls_sa_index,
  output logic         cls_decrypted,
  output logic [3:0]   cls_exception,
  input  logic [511:0] tr_in,
  output logic [511:0] tr_out,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  localparam int OUTER_LATENCY = 11 + 2 * PARSE_STEPS;
  localparam int INNER_LATENCY = 8;

  // beats pass the input register, the buffer, the marker register and the output register
  localparam int OUTER_BUFFER_DELAY = OUTER_LATENCY - 4;

  // the inner lane has an input register and an output register around its buffer
  localparam int INNER_BUFFER_DELAY = INNER_LATENCY - 2;

  logic                   core_reset_n;
  logic                   core_reset;
  logic                   axi_reset_n;
  logic                   axi_reset;

  logic                   request;
  logic                   request_write;
  logic [15:0]            request_address;
  logic [31:0]            request_data;
  logic                   acknowledge;
  logic [31:0]            acknowledge_data;
  logic                   acknowledge_error;
  logic [TABLE_WIDTH-1:0] parse_table;
  logic [PREPARED_TABLE_WIDTH-1:0] match_table;
  logic                   lookup_enable;
  logic [11:0]            default_interface;
  logic                   sa_command_valid;
  logic                   sa_command_read;
  logic [7:0]             sa_command_set;
  logic [1:0]             sa_command_way;
  logic [127:0]           sa_command_data;
  logic                   sa_command_done;
  logic [127:0]           sa_command_result;
  logic [7:0]             count_event;

  logic [319:0]           outer_write_word;
  logic [319:0]           outer_read_word;
  logic                   outer_primed;
  logic                   frame_start;
  logic [255:0]           beat_data;
  logic [255:0]           window_beat;
  logic [255:0]           live_window;
  logic                   lookahead_end;
  logic [5:0]             lookahead_bytes;
  logic                   summary_gap;
  logic                   summary_known;
  logic [8:0]             summary_fcs;
  logic                   start_event;
  logic                   drop_event;

  walk_state_t            walk_state [PARSE_STEPS+1];
  logic [PARSE_STEPS:0]   walk_token;
  logic [767:0]           step_load [PARSE_STEPS];
  // the last window and the empty third beat of the first are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [767:0]           step_window [PARSE_STEPS];
  /* verilator lint_on UNUSEDSIGNAL */

  logic                   lookup_valid;
  logic [66:0]            lookup_key;
  logic [7:0]             lookup_set;
  logic                   descriptor_valid;
  frame_descriptor_t      descriptor;
  logic                   result_valid;
  logic                   result_hit;
  logic [15:0]            result_sa_index;
  logic [3:0]             result_cipher;
  logic [7:0]             result_offset;
  logic [5:0]             result_icv_length;
  logic                   hit_event;
  logic                   miss_event;
  logic                   exception_event;
  logic                   late_fault_event;

  logic [319:0]           inner_write_word;
  logic [319:0]           inner_read_word;
  logic                   inner_primed;
  logic                   inner_frame_event;
  logic                   inner_exception_event;

  // resets
  prs_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_n)
  );

  prs_sync #(
    .STAGES (2)
  ) u_axi_reset_sync (
    .clk (clk_axi),
    .d   (rst_axi_n),
    .q   (axi_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign axi_reset = ~axi_reset_n;

  // parse table in compare form, shared by the L2 front and every step's comparators
  for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : gen_entry
    assign match_table[e*PREPARED_WIDTH +: PREPARED_WIDTH] = prepare_entry(parse_table[e*ENTRY_WIDTH +: ENTRY_WIDTH]);
  end

  // outer lane
  prs_rx_input #(
    .SUMMARY_SLOTS (2 * PARSE_STEPS + 2)
  ) u_rx_input (
    .clk             (clk_core),
    .reset           (core_reset),
    .mac_valid       (mac_valid),
    .mac_sop         (mac_sop),
    .mac_eop         (mac_eop),
    .mac_bytes       (mac_bytes),
    .mac_err         (mac_err),
    .mac_data        (mac_data),
    .buffer_word     (outer_write_word),
    .frame_start     (frame_start),
    .beat_data       (beat_data),
    .window_beat     (window_beat),
    .live_window     (live_window),
    .lookahead_end   (lookahead_end),
    .lookahead_bytes (lookahead_bytes),
    .summary_gap     (summary_gap),
    .summary_known   (summary_known),
    .summary_fcs     (summary_fcs),
    .start_event     (start_event),
    .drop_event      (drop_event)
  );

  prs_l2_front u_l2_front (
    .clk         (clk_core),
    .scan_enable (scan_en),
    .frame_start (frame_start),
    .beat_data   (beat_data),
    .match_table (match_table),
    .state       (walk_state[0])
  );

  assign walk_token[0] = frame_start;

  // the first step loads beat 1 from the port, the second takes beat 2 from the input register
  for (genvar i = 0; i < PARSE_STEPS; i++) begin : gen_step
    if (i == 0) begin : gen_first_load
      assign step_load[i] = {256'd0, live_window, beat_data};
    end else if (i == 1) begin : gen_second_load
      assign step_load[i] = {window_beat, step_window[0][511:0]};
    end else begin : gen_chained_load
      assign step_load[i] = step_window[i-1];
    end

    prs_parse_step #(
      .LIVE_THIRD_BEAT (i == 0)
    ) u_step (
      .clk         (clk_core),
      .reset       (core_reset),
      .scan_enable (scan_en),
      .token_in    (walk_token[i]),
      .window_load (step_load[i]),
      .live_beat   (live_window),
      .state_in    (walk_state[i]),
      .match_table (match_table),
      .token_out   (walk_token[i+1]),
      .window      (step_window[i]),
      .state_out   (walk_state[i+1])
    );
  end

  prs_key_unit u_key_unit (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_enable       (scan_en),
    .token_in          (walk_token[PARSE_STEPS]),
    .state_in          (walk_state[PARSE_STEPS]),
    .summary_gap       (summary_gap),
    .summary_known     (summary_known),
    .summary_fcs       (summary_fcs),
    .lookup_enable     (lookup_enable),
    .default_interface (default_interface),
    .lookup_valid      (lookup_valid),
    .lookup_key        (lookup_key),
    .lookup_set        (lookup_set),
    .descriptor_valid  (descriptor_valid),
    .descriptor        (descriptor)
  );

  prs_sa_table u_sa_table (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_enable       (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_key        (lookup_key),
    .lookup_set        (lookup_set),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_sa_index   (result_sa_index),
    .result_cipher     (result_cipher),
    .result_offset     (result_offset),
    .result_icv_length (result_icv_length),
    .sa_command_valid  (sa_command_valid),
    .sa_command_read   (sa_command_read),
    .sa_command_set    (sa_command_set),
    .sa_command_way    (sa_command_way),
    .sa_command_data   (sa_command_data),
    .sa_command_done   (sa_command_done),
    .sa_command_result (sa_command_result)
  );

  prs_delay_buffer #(
    .DELAY (OUTER_BUFFER_DELAY)
  ) u_outer_buffer (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_enable (scan_en),
    .write_word  (outer_write_word),
    .read_word   (outer_read_word),
    .primed      (outer_primed)
  );

  prs_range_marker #(
    .DELAY (OUTER_BUFFER_DELAY)
  ) u_range_marker (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_enable       (scan_en),
    .descriptor_valid  (descriptor_valid),
    .descriptor        (descriptor),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_sa_index   (result_sa_index),
    .result_cipher     (result_cipher),
    .result_offset     (result_offset),
    .result_icv_length (result_icv_length),
    .lookahead_end     (lookahead_end),
    .lookahead_bytes   (lookahead_bytes),
    .buffer_word       (outer_read_word),
    .buffer_primed     (outer_primed),
    .cry_valid         (cry_valid),
    .cry_sop           (cry_sop),
    .cry_eop           (cry_eop),
    .cry_bytes         (cry_bytes),
    .cry_err           (cry_err),
    .cry_data          (cry_data),
    .cry_auth_mask     (cry_auth_mask),
    .cry_dec_mask      (cry_dec_mask),
    .cry_icv_mask      (cry_icv_mask),
    .cry_hit           (cry_hit),
    .cry_kind          (cry_kind),
    .cry_sa_index      (cry_sa_index),
    .cry_cipher        (cry_cipher),
    .cry_exception     (cry_exception),
    .hit_event         (hit_event),
    .miss_event        (miss_event),
    .exception_event   (exception_event),
    .late_fault_event  (late_fault_event)
  );

  // inner lane
  prs_inner_lane u_inner_lane (
    .clk                   (clk_core),
    .reset                 (core_reset),
    .scan_enable           (scan_en),
    .pt_valid              (pt_valid),
    .pt_sop                (pt_sop),
    .pt_eop                (pt_eop),
    .pt_bytes              (pt_bytes),
    .pt_err                (pt_err),
    .pt_data               (pt_data),
    .pt_kind               (pt_kind),
    .pt_proto              (pt_proto),
    .pt_decrypted          (pt_decrypted),
    .pt_sa_index           (pt_sa_index),
    .cls_valid             (cls_valid),
    .cls_sop               (cls_sop),
    .cls_eop               (cls_eop),
    .cls_bytes             (cls_bytes),
    .cls_err               (cls_err),
    .cls_data              (cls_data),
    .cls_l3_kind           (cls_l3_kind),
    .cls_l3_offset         (cls_l3_offset),
    .cls_l4_kind           (cls_l4_kind),
    .cls_l4_offset         (cls_l4_offset),
    .cls_proto             (cls_proto),
    .cls_src_port          (cls_src_port),
    .cls_dst_port          (cls_dst_port),
    .cls_sa_index          (cls_sa_index),
    .cls_decrypted         (cls_decrypted),
    .cls_exception         (cls_exception),
    .buffer_write_word     (inner_write_word),
    .buffer_read_word      (inner_read_word),
    .buffer_primed         (inner_primed),
    .inner_frame_event     (inner_frame_event),
    .inner_exception_event (inner_exception_event)
  );

  prs_delay_buffer #(
    .DELAY (INNER_BUFFER_DELAY)
  ) u_inner_buffer (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_enable (scan_en),
    .write_word  (inner_write_word),
    .read_word   (inner_read_word),
    .primed      (inner_primed)
  );

  // register interface
  prs_axi_slave u_axi_slave (
    .clk               (clk_axi),
    .reset             (axi_reset),
    .core_reset        (core_reset),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error)
  );

  assign count_event = {late_fault_event, inner_exception_event, inner_frame_event, drop_event,
                        exception_event, miss_event, hit_event, start_event};

  prs_csr #(
    .PARSE_STEPS (PARSE_STEPS)
  ) u_csr (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_enable       (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .parse_table       (parse_table),
    .lookup_enable     (lookup_enable),
    .default_interface (default_interface),
    .sa_command_valid  (sa_command_valid),
    .sa_command_read   (sa_command_read),
    .sa_command_set    (sa_command_set),
    .sa_command_way    (sa_command_way),
    .sa_command_data   (sa_command_data),
    .sa_command_done   (sa_command_done),
    .sa_command_result (sa_command_result),
    .count_event       (count_event)
  );

  // transit bus
  prs_transit u_transit (
    .clk    (clk_transit),
    .tr_in  (tr_in),
    .tr_out (tr_out)
  );

  // test
  assign scan_out = 12'd0;

endmodule
