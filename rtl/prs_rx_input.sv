module prs_rx_input
  import prs_types::*;
#(
  parameter int SUMMARY_SLOTS = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         mac_valid,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [5:0]   mac_bytes,
  input  logic         mac_err,
  input  logic [255:0] mac_data,
  output logic [319:0] buffer_word,
  output logic         frame_start,
  output logic [255:0] beat_data,
  output logic [255:0] window_beat,
  output logic [255:0] live_window,
  output logic         lookahead_end,
  output logic [5:0]   lookahead_bytes,
  output logic         summary_gap,
  output logic         summary_known,
  output logic [8:0]   summary_fcs,
  output logic         start_event,
  output logic         drop_event
);

  localparam int TRACK_SLOTS = 8;
  localparam int DELAY_SLOTS = SUMMARY_SLOTS - TRACK_SLOTS;

  logic                   port_reset;
  logic                   port_valid;
  logic                   port_sop;
  logic                   port_eop;
  logic [5:0]             port_bytes;
  logic                   port_err;
  logic [255:0]           port_data;

  logic                   in_frame;
  logic                   frame_gap;
  logic [INDEX_WIDTH-1:0] next_index;
  logic                   take_sop;
  logic                   drop_sop;
  logic                   take_beat;
  logic                   taken;
  logic                   idle_in_frame;
  logic [31:0]            byte_limit;
  logic [31:0]            live_keep;

  logic                   in_valid;
  logic                   in_sop;
  logic                   in_eop;
  logic [5:0]             in_bytes;
  logic                   in_err;
  logic [INDEX_WIDTH-1:0] in_index;
  logic [FCS_WIDTH-1:0]   in_fcs;
  logic [31:0]            in_keep;
  logic [255:0]           in_data;

  // The slot registers are packed arrays. As unpacked arrays with a write in each slot they were inferred as
  // memories, whose flops synthesis named apart from the RTL's registers, and the RTL equivalence could not pair them.
  logic [TRACK_SLOTS-1:0]       track_open;
  logic [TRACK_SLOTS-1:0]       track_gap;
  logic [TRACK_SLOTS-1:0]       track_known;
  logic [TRACK_SLOTS-1:0][3:0]  track_beats;
  logic [TRACK_SLOTS-1:0][5:0]  track_bytes;
  logic [DELAY_SLOTS-1:0][10:0] summary;
  logic [8:0]                   track_fcs;

  // port register
  // Every mac_ input is registered at the edge, and the reset with it, so the frame logic below sees the port
  // exactly as before, one cycle later.
  always_ff @(posedge clk) begin
    port_reset <= reset;
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= mac_valid;
    end
    port_sop <= mac_sop;
    port_eop <= mac_eop;
    port_bytes <= mac_bytes;
    port_err <= mac_err;
    port_data <= mac_data;
  end

  // beat acceptance
  assign take_sop = port_valid && port_sop && !port_reset && !in_sop;
  assign drop_sop = port_valid && port_sop && !port_reset && in_sop;
  assign take_beat = port_valid && !port_sop && in_frame && !port_reset;
  assign taken = take_sop || take_beat;
  assign idle_in_frame = !port_valid && in_frame && !port_reset;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      byte_limit[k] = !port_eop || (6'(k) < port_bytes);
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (port_reset) begin
      in_frame <= 1'b0;
      frame_gap <= 1'b0;
      next_index <= '0;
    end else if (take_sop) begin
      in_frame <= !port_eop;
      frame_gap <= 1'b0;
      next_index <= INDEX_WIDTH'(1);
    end else if (drop_sop) begin
      in_frame <= 1'b0;
    end else if (take_beat) begin
      in_frame <= !port_eop;
      if (next_index != '1) begin
        next_index <= next_index + INDEX_WIDTH'(1);
      end
    end else if (idle_in_frame) begin
      frame_gap <= 1'b1;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
      in_eop <= 1'b0;
      in_err <= 1'b0;
      start_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      in_valid <= taken;
      in_sop <= take_sop;
      in_eop <= taken && port_eop;
      in_err <= taken && (port_err || (take_beat && port_eop && frame_gap));
      start_event <= take_sop;
      drop_event <= drop_sop;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= port_data;
    in_bytes <= taken ? port_bytes : 6'd0;
    in_index <= take_beat ? next_index : '0;
    in_fcs <= {(take_beat ? next_index : INDEX_WIDTH'(0)), 5'd0} + {8'd0, port_bytes} - FCS_WIDTH'(4);
    in_keep <= take_beat ? byte_limit : 32'd0;
  end

  // fcs position of an end beat, computed here to keep the late fault check short
  assign buffer_word = {31'd0, in_fcs, in_index, in_err, in_bytes, in_eop, in_sop, in_valid, in_data};
  assign frame_start = in_sop;
  assign beat_data = in_data;
  assign lookahead_end = in_valid && in_eop;
  assign lookahead_bytes = in_bytes;

  // window beats, zero beyond the frame so that a header never reads another frame's bytes
  assign live_keep = take_beat ? byte_limit : 32'd0;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      live_window[8*k +: 8] = port_data[8*k +: 8] & {8{live_keep[k]}};
      window_beat[8*k +: 8] = in_data[8*k +: 8] & {8{in_keep[k]}};
    end
  end

  // length and gap over the first eight beats, one slot per cycle since the sop
  always_ff @(posedge clk) begin
    if (port_reset) begin
      for (int s = 0; s < TRACK_SLOTS; s++) begin
        track_open[s] <= 1'b0;
        track_gap[s] <= 1'b0;
        track_known[s] <= 1'b0;
        track_beats[s] <= 4'd0;
        track_bytes[s] <= 6'd0;
      end
    end else begin
      track_open[0] <= take_sop && !port_eop;
      track_gap[0] <= 1'b0;
      track_known[0] <= take_sop && port_eop;
      track_beats[0] <= 4'd1;
      track_bytes[0] <= port_bytes;
      for (int s = 1; s < TRACK_SLOTS; s++) begin
        if (take_sop || drop_sop) begin
          track_open[s] <= 1'b0;
          track_gap[s] <= track_gap[s-1];
          track_known[s] <= track_known[s-1];
          track_beats[s] <= track_beats[s-1];
          track_bytes[s] <= track_bytes[s-1];
        end else if (track_open[s-1] && take_beat) begin
          track_open[s] <= !port_eop;
          track_gap[s] <= track_gap[s-1];
          track_known[s] <= port_eop;
          track_beats[s] <= track_beats[s-1] + 4'd1;
          track_bytes[s] <= port_bytes;
        end else begin
          track_open[s] <= track_open[s-1];
          track_gap[s] <= track_gap[s-1] || (track_open[s-1] && !port_valid);
          track_known[s] <= track_known[s-1];
          track_beats[s] <= track_beats[s-1];
          track_bytes[s] <= track_bytes[s-1];
        end
      end
    end
  end

  assign track_fcs = {track_beats[TRACK_SLOTS-1][2:0] - 3'd1, 5'd0} + {3'd0, track_bytes[TRACK_SLOTS-1]} - 9'd4;

  always_ff @(posedge clk) begin
    summary[0] <= {track_gap[TRACK_SLOTS-1], track_known[TRACK_SLOTS-1], track_fcs};
    for (int s = 1; s < DELAY_SLOTS; s++) begin
      summary[s] <= summary[s-1];
    end
  end

  assign summary_gap = summary[DELAY_SLOTS-1][10];
  assign summary_known = summary[DELAY_SLOTS-1][9];
  assign summary_fcs = summary[DELAY_SLOTS-1][8:0];

endmodule
