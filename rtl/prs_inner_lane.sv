module prs_inner_lane (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_enable,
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
    output logic [319:0] buffer_write_word,
    // bits 319:283 of the buffer word are spare and written as zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [319:0] buffer_read_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         buffer_primed,
    output logic         inner_frame_event,
    output logic         inner_exception_event
);

    localparam logic [1:0] KIND_ETHERNET = 2'd0;
    localparam logic [1:0] KIND_IP = 2'd1;
    localparam logic [1:0] KIND_L4 = 2'd2;

    localparam logic [1:0] L3_NONE = 2'd0;
    localparam logic [1:0] L3_IPV4 = 2'd1;
    localparam logic [1:0] L3_IPV6 = 2'd2;

    localparam logic [1:0] L4_NONE = 2'd0;
    localparam logic [1:0] L4_TCP = 2'd1;
    localparam logic [1:0] L4_UDP = 2'd2;
    localparam logic [1:0] L4_OTHER = 2'd3;

    localparam logic [3:0] EXCEPTION_NONE = 4'd0;
    localparam logic [3:0] EXCEPTION_WINDOW = 4'd1;
    localparam logic [3:0] EXCEPTION_SHORT = 4'd2;
    localparam logic [3:0] EXCEPTION_FRAGMENT = 4'd3;
    localparam logic [3:0] EXCEPTION_HEADER = 4'd4;
    localparam logic [3:0] EXCEPTION_GAP = 4'd6;

    function automatic logic [7:0] byte_at(input logic [255:0] beat, input int position);
        return beat[8*position +: 8];
    endfunction

    // possible first bytes of the IP header, behind zero to two VLAN tags or at byte 0
    function automatic logic [6:0] ip_start(input int candidate);
        case (candidate)
            0: return 7'd0;
            1: return 7'd14;
            2: return 7'd18;
            default: return 7'd22;
        endcase
    endfunction

    // frame acceptance
    logic accept;
    logic frame_open;
    logic gap_seen;

    assign accept = pt_valid & ~reset & (pt_sop | frame_open);

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_open <= 1'b0;
            gap_seen <= 1'b0;
        end else begin
            if (pt_valid & pt_sop) begin
                frame_open <= ~pt_eop;
            end else if (accept & pt_eop) begin
                frame_open <= 1'b0;
            end

            if (pt_valid & pt_sop) begin
                gap_seen <= 1'b0;
            end else if (frame_open & ~pt_valid) begin
                gap_seen <= 1'b1;
            end
        end
    end

    // input register
    logic         in_valid;
    logic         in_sop;
    logic         in_eop;
    logic [5:0]   in_bytes;
    logic         in_err;
    logic [255:0] in_data;
    logic [1:0]   in_kind;
    logic [7:0]   in_proto;
    logic         in_decrypted;
    logic [15:0]  in_sa_index;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
            in_sop <= 1'b0;
        end else begin
            in_valid <= accept;
            in_sop <= accept & pt_sop;
        end
    end

    always_ff @(posedge clk) begin
        in_eop <= pt_eop;
        in_bytes <= pt_bytes;
        in_err <= pt_err | (pt_eop & ~pt_sop & gap_seen);
        in_data <= pt_data;
        in_kind <= pt_kind;
        in_proto <= pt_proto;
        in_decrypted <= pt_decrypted;
        in_sa_index <= pt_sa_index;
    end

    assign inner_frame_event = in_sop;

    assign buffer_write_word = {37'd0, in_sa_index, in_decrypted, in_err, in_bytes, in_eop, in_sop, in_valid, in_data};

    // sop tags for the walk stages
    logic tag2;
    logic tag3;
    logic tag4;
    logic tag5;

    always_ff @(posedge clk) begin
        if (reset) begin
            tag2 <= 1'b0;
            tag3 <= 1'b0;
            tag4 <= 1'b0;
            tag5 <= 1'b0;
        end else begin
            tag2 <= in_sop;
            tag3 <= tag2;
            tag4 <= tag3;
            tag5 <= tag4;
        end
    end

    // L2 and L3 decode from the first beat
    logic [15:0] type12;
    logic [15:0] type16;
    logic [15:0] type20;
    logic        tag_at12;
    logic        tag_at16;
    logic [15:0] ethertype;
    logic [3:0]  start_select;
    logic [6:0]  ethernet_end;

    assign type12 = {byte_at(in_data, 12), byte_at(in_data, 13)};
    assign type16 = {byte_at(in_data, 16), byte_at(in_data, 17)};
    assign type20 = {byte_at(in_data, 20), byte_at(in_data, 21)};
    assign tag_at12 = (type12 == 16'h8100) | (type12 == 16'h88A8);
    assign tag_at16 = (type16 == 16'h8100) | (type16 == 16'h88A8);

    always_comb begin
        start_select = 4'b0000;
        ethertype = type12;
        ethernet_end = 7'd14;
        if (in_kind == KIND_IP) begin
            start_select = 4'b0001;
        end else if (~tag_at12) begin
            start_select = 4'b0010;
        end else if (~tag_at16) begin
            start_select = 4'b0100;
            ethertype = type16;
            ethernet_end = 7'd18;
        end else begin
            start_select = 4'b1000;
            ethertype = type20;
            ethernet_end = 7'd22;
        end
    end

    // IP header fields at each possible start, then the one selected
    logic [7:0] candidate_header [4];
    logic [7:0] candidate_flags [4];
    logic [7:0] candidate_offset [4];
    logic [7:0] candidate_protocol [4];
    logic [6:0] candidate_ipv4_end [4];

    for (genvar c = 0; c < 4; c++) begin : gen_candidate
        localparam int START = int'(ip_start(c));

        assign candidate_header[c] = byte_at(in_data, START);
        assign candidate_flags[c] = byte_at(in_data, START + 6);
        assign candidate_offset[c] = byte_at(in_data, START + 7);
        assign candidate_protocol[c] = byte_at(in_data, START + 9);
        assign candidate_ipv4_end[c] = 7'(START) + {1'b0, candidate_header[c][3:0], 2'b00};
    end

    logic [6:0] ip_first;
    logic [7:0] header_byte;
    logic [7:0] flags_byte;
    logic [7:0] offset_byte;
    logic [7:0] protocol_byte;
    logic [6:0] ipv4_end;
    logic [6:0] ipv6_end;

    always_comb begin
        ip_first = 7'd0;
        header_byte = 8'd0;
        flags_byte = 8'd0;
        offset_byte = 8'd0;
        protocol_byte = 8'd0;
        ipv4_end = 7'd0;
        for (int c = 0; c < 4; c++) begin
            if (start_select[c]) begin
                ip_first = ip_first | ip_start(c);
                header_byte = header_byte | candidate_header[c];
                flags_byte = flags_byte | candidate_flags[c];
                offset_byte = offset_byte | candidate_offset[c];
                protocol_byte = protocol_byte | candidate_protocol[c];
                ipv4_end = ipv4_end | candidate_ipv4_end[c];
            end
        end
    end

    assign ipv6_end = ip_first + 7'd40;

    logic [3:0] header_version;
    logic [3:0] header_length;
    logic       more_fragments_flag;
    logic [4:0] offset_high;

    assign header_version = header_byte[7:4];
    assign header_length = header_byte[3:0];
    assign more_fragments_flag = flags_byte[5];
    assign offset_high = flags_byte[4:0];

    // walk up to the L4 header, without the frame length
    logic [1:0] first_l3_kind;
    logic       first_header_error;
    logic [6:0] first_l3_end;
    logic       first_more_fragments;
    logic       first_offset_fragment;
    logic       first_ipv6_fragment;
    logic       first_l4_walked;
    logic [6:0] first_l4_start;
    logic [7:0] first_l4_proto;

    always_comb begin
        logic ipv4;
        logic ipv6;

        ipv4 = 1'b0;
        ipv6 = 1'b0;
        if (in_kind == KIND_ETHERNET) begin
            ipv4 = ethertype == 16'h0800;
            ipv6 = ethertype == 16'h86DD;
        end else if (in_kind == KIND_IP) begin
            ipv4 = header_version == 4'd4;
            ipv6 = header_version == 4'd6;
        end

        first_l3_kind = ipv4 ? L3_IPV4 : (ipv6 ? L3_IPV6 : L3_NONE);
        first_header_error = (in_kind == 2'd3) | ((in_kind == KIND_IP) & ~ipv4 & ~ipv6) | (ipv4 & ((header_version != 4'd4) | (header_length < 4'd5))) | (ipv6 & (header_version != 4'd6));
        first_l3_end = ipv4 ? ipv4_end : ipv6_end;
        first_more_fragments = ipv4 & more_fragments_flag;
        first_offset_fragment = ipv4 & ((offset_high != 5'd0) | (offset_byte != 8'd0));
        first_ipv6_fragment = ipv6 & (flags_byte == 8'd44);
        first_l4_walked = (in_kind == KIND_L4) | (ipv4 & ~first_offset_fragment) | (ipv6 & ~first_ipv6_fragment);
        first_l4_start = (in_kind == KIND_L4) ? 7'd0 : first_l3_end;
        first_l4_proto = (in_kind == KIND_L4) ? in_proto : (ipv4 ? protocol_byte : flags_byte);
    end

    // stage 2 holds the first beat and the walk so far
    logic         walk_clock2;
    logic [255:0] beat0;
    logic         beat0_eop;
    logic [5:0]   beat0_bytes;
    logic [1:0]   walk_kind;
    logic [6:0]   walk_ethernet_end;
    logic [1:0]   walk_l3_kind;
    logic [5:0]   walk_l3_start;
    logic         walk_header_error;
    logic [6:0]   walk_l3_end;
    logic         walk_more_fragments;
    logic         walk_offset_fragment;
    logic         walk_ipv6_fragment;
    logic         walk_l4_walked;
    logic [6:0]   walk_l4_start;
    logic [7:0]   walk_l4_proto;

    prs_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (in_sop),
        .test_enable (scan_enable),
        .gated_clk   (walk_clock2)
    );

    always_ff @(posedge walk_clock2) begin
        beat0 <= in_data;
        beat0_eop <= in_eop;
        beat0_bytes <= in_bytes;
        walk_kind <= in_kind;
        walk_ethernet_end <= ethernet_end;
        walk_l3_kind <= first_l3_kind;
        walk_l3_start <= ip_first[5:0];
        walk_header_error <= first_header_error;
        walk_l3_end <= first_l3_end;
        walk_more_fragments <= first_more_fragments;
        walk_offset_fragment <= first_offset_fragment;
        walk_ipv6_fragment <= first_ipv6_fragment;
        walk_l4_walked <= first_l4_walked;
        walk_l4_start <= first_l4_start;
        walk_l4_proto <= first_l4_proto;
    end

    // frame length within the window, from the first two beats
    logic       gap;
    logic [6:0] length;

    always_comb begin
        gap = 1'b0;
        length = 7'd64;
        if (beat0_eop) begin
            length = {1'b0, beat0_bytes};
        end else if (in_valid & ~in_sop) begin
            if (in_eop) begin
                length = 7'd32 + {1'b0, in_bytes};
            end
        end else if (~in_valid) begin
            gap = 1'b1;
        end else begin
            length = 7'd32;
        end
    end

    // L4 ports, at an even offset of the 64-byte window
    logic [511:0] window;
    logic [31:0]  ports;

    assign window = {in_data, beat0};
    assign ports = 32'(window >> {walk_l4_start[5:1], 4'b0000});

    // stage 3 adds the ports and the length checks
    logic       walk_clock3;
    logic [31:0] end_ports;
    logic       end_gap;
    logic       end_ethernet_short;
    logic       end_l3_short;
    logic       end_l4_window;
    logic       end_l4_short;
    logic [1:0] end_kind;
    logic [1:0] end_l3_kind;
    logic [5:0] end_l3_start;
    logic       end_header_error;
    logic       end_l3_window;
    logic       end_more_fragments;
    logic       end_offset_fragment;
    logic       end_ipv6_fragment;
    logic       end_l4_walked;
    logic [5:0] end_l4_start;
    logic [7:0] end_l4_proto;

    prs_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (tag2),
        .test_enable (scan_enable),
        .gated_clk   (walk_clock3)
    );

    always_ff @(posedge walk_clock3) begin
        end_ports <= {ports[7:0], ports[15:8], ports[23:16], ports[31:24]};
        end_gap <= gap;
        end_ethernet_short <= walk_ethernet_end > length;
        end_l3_short <= walk_l3_end > length;
        end_l4_window <= walk_l4_start > 7'd60;
        end_l4_short <= (walk_l4_start + 7'd4) > length;
        end_kind <= walk_kind;
        end_l3_kind <= walk_l3_kind;
        end_l3_start <= walk_l3_start;
        end_header_error <= walk_header_error;
        end_l3_window <= walk_l3_end > 7'd64;
        end_more_fragments <= walk_more_fragments;
        end_offset_fragment <= walk_offset_fragment;
        end_ipv6_fragment <= walk_ipv6_fragment;
        end_l4_walked <= walk_l4_walked;
        end_l4_start <= walk_l4_start[5:0];
        end_l4_proto <= walk_l4_proto;
    end

    // exception and reported headers, in walk order
    logic [1:0]  result_l3_kind;
    logic [5:0]  result_l3_offset;
    logic [1:0]  result_l4_kind;
    logic [5:0]  result_l4_offset;
    logic [7:0]  result_proto;
    logic [31:0] result_ports;
    logic [3:0]  result_exception;

    always_comb begin
        logic stop;
        logic l4_reached;

        result_l3_kind = L3_NONE;
        result_l3_offset = 6'd0;
        result_l4_kind = L4_NONE;
        result_l4_offset = 6'd0;
        result_proto = 8'd0;
        result_ports = 32'd0;
        result_exception = EXCEPTION_NONE;
        stop = 1'b0;
        l4_reached = 1'b0;

        if (end_gap) begin
            result_exception = EXCEPTION_GAP;
            stop = 1'b1;
        end else if ((end_kind == KIND_ETHERNET) & end_ethernet_short) begin
            result_exception = EXCEPTION_SHORT;
            stop = 1'b1;
        end else if (end_header_error) begin
            result_exception = EXCEPTION_HEADER;
            stop = 1'b1;
        end else if (end_l3_kind != L3_NONE) begin
            if (end_l3_window) begin
                result_exception = EXCEPTION_WINDOW;
                stop = 1'b1;
            end else if (end_l3_short) begin
                result_exception = EXCEPTION_SHORT;
                stop = 1'b1;
            end else begin
                result_l3_kind = end_l3_kind;
                result_l3_offset = end_l3_start;
                if (end_more_fragments | end_offset_fragment | end_ipv6_fragment) begin
                    result_exception = EXCEPTION_FRAGMENT;
                end
            end
        end

        l4_reached = ~stop & end_l4_walked;
        if (l4_reached) begin
            if (end_l4_window) begin
                if (result_exception == EXCEPTION_NONE) begin
                    result_exception = EXCEPTION_WINDOW;
                end
            end else if (end_l4_short) begin
                if (result_exception == EXCEPTION_NONE) begin
                    result_exception = EXCEPTION_SHORT;
                end
            end else begin
                result_l4_offset = end_l4_start;
                result_proto = end_l4_proto;
                if (end_l4_proto == 8'd6) begin
                    result_l4_kind = L4_TCP;
                    result_ports = end_ports;
                end else if (end_l4_proto == 8'd17) begin
                    result_l4_kind = L4_UDP;
                    result_ports = end_ports;
                end else begin
                    result_l4_kind = L4_OTHER;
                end
            end
        end
    end

    // descriptor held for two cycles a stage, since starts are at least two cycles apart
    logic        hold_clock4;
    logic        hold_clock6;
    logic [59:0] descriptor4;
    logic [59:0] descriptor6;

    prs_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (tag3),
        .test_enable (scan_enable),
        .gated_clk   (hold_clock4)
    );

    prs_clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (tag5),
        .test_enable (scan_enable),
        .gated_clk   (hold_clock6)
    );

    always_ff @(posedge hold_clock4) begin
        descriptor4 <= {result_exception, result_l3_kind, result_l3_offset, result_l4_kind, result_l4_offset, result_proto, result_ports};
    end

    always_ff @(posedge hold_clock6) begin
        descriptor6 <= descriptor4;
    end

    // output register
    logic         read_valid;
    logic         read_sop;
    logic         read_eop;
    logic [5:0]   read_bytes;
    logic         read_err;
    logic         read_decrypted;
    logic [15:0]  read_sa_index;
    logic         leave;
    logic         leave_sop;

    assign read_valid = buffer_read_word[256];
    assign read_sop = buffer_read_word[257];
    assign read_eop = buffer_read_word[258];
    assign read_bytes = buffer_read_word[264:259];
    assign read_err = buffer_read_word[265];
    assign read_decrypted = buffer_read_word[266];
    assign read_sa_index = buffer_read_word[282:267];

    assign leave = ~reset & buffer_primed & read_valid;
    assign leave_sop = leave & read_sop;

    always_ff @(posedge clk) begin
        cls_valid <= leave;
        cls_sop <= leave_sop;
        cls_eop <= leave & read_eop;
        cls_bytes <= leave ? read_bytes : 6'd0;
        cls_err <= leave & read_err;
        cls_data <= buffer_read_word[255:0];
        cls_sa_index <= leave_sop ? read_sa_index : 16'd0;
        cls_decrypted <= leave_sop & read_decrypted;
        {cls_exception, cls_l3_kind, cls_l3_offset, cls_l4_kind, cls_l4_offset, cls_proto, cls_src_port, cls_dst_port} <= leave_sop ? descriptor6 : 60'd0;
        inner_exception_event <= leave_sop & (descriptor6[59:56] != EXCEPTION_NONE);
    end

endmodule
