module register_transactions #(
    parameter int LAG_LIMIT = 2
) (
    input  logic         in_clk_core,
    input  logic         in_clk_axi,
    input  logic         in_clk_transit,
    input  logic         in_rst_core_n,
    input  logic         in_rst_axi_n,
    input  logic         in_mac_valid,
    input  logic         in_mac_sop,
    input  logic         in_mac_eop,
    input  logic [5:0]   in_mac_bytes,
    input  logic         in_mac_err,
    input  logic [255:0] in_mac_data,
    input  logic         in_pt_valid,
    input  logic         in_pt_sop,
    input  logic         in_pt_eop,
    input  logic [5:0]   in_pt_bytes,
    input  logic         in_pt_err,
    input  logic [255:0] in_pt_data,
    input  logic [1:0]   in_pt_kind,
    input  logic [7:0]   in_pt_proto,
    input  logic         in_pt_decrypted,
    input  logic [15:0]  in_pt_sa_index,
    input  logic [511:0] in_tr_in,
    input  logic         in_axi_awvalid,
    input  logic [15:0]  in_axi_awaddr,
    input  logic         in_axi_wvalid,
    input  logic [31:0]  in_axi_wdata,
    input  logic [3:0]   in_axi_wstrb,
    input  logic         in_axi_bready,
    input  logic         in_axi_arvalid,
    input  logic [15:0]  in_axi_araddr,
    input  logic         in_axi_rready,
    input  logic         in_scan_en,
    input  logic [11:0]  in_scan_in,
    output logic         trigger
);

    localparam int DESIGN = 0;
    localparam int LANE_WIDTH = 32 * 51 + 1 + 12 + 1 + 1 + 8 + 2 + 128;

    // resets, one synchronizer each for both copies
    logic core_reset_n;
    logic axi_reset_n;
    logic core_reset;
    logic axi_reset;

    prs_sync u_core_reset_sync (
        .clk (in_clk_core),
        .d   (in_rst_core_n),
        .q   (core_reset_n)
    );

    prs_sync u_axi_reset_sync (
        .clk (in_clk_axi),
        .d   (in_rst_axi_n),
        .q   (axi_reset_n)
    );

    assign core_reset = ~core_reset_n;
    assign axi_reset = ~axi_reset_n;

    // The free_ nets are left undriven, and the proof script gives each a free value in every cycle.
    // The lanes and the SA table answer both copies alike as long as the lane outputs agree, which is checked.
    wire [7:0]   free_count_event;
    wire         free_sa_command_done;
    wire [127:0] free_sa_command_result;
    wire         free_mutant_bready;
    wire         free_mutant_rready;

    // master state, shared by both copies
    logic        open;
    logic        cut;
    logic        write;
    logic        address_raised;
    logic        data_raised;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [15:0] read_address;
    logic [1:0]  quiet_run;
    logic        failed;

    // per copy, 0 the design and 1 the mutant
    logic [1:0]            quiet;
    logic [1:0]            address_taken;
    logic [1:0]            data_taken;
    logic [1:0]            read_taken;
    logic [1:0]            address_handshake;
    logic [1:0]            data_handshake;
    logic [1:0]            read_handshake;
    logic [1:0]            write_answer;
    logic [1:0]            read_answer;
    logic [1:0]            answered;
    logic [1:0]            responded;
    logic [1:0]            stray;
    logic [1:0]            late;
    logic [1:0]            response [2];
    logic [31:0]           response_data [2];
    logic [1:0]            answer_response [2];
    logic [31:0]           answer_data [2];
    logic [2:0]            lag [2];
    logic [LANE_WIDTH-1:0] lanes [2];

    for (genvar c = 0; c < 2; c++) begin : gen_copy
        logic                   axi_awvalid;
        logic                   axi_awready;
        logic [15:0]            axi_awaddr;
        logic                   axi_wvalid;
        logic                   axi_wready;
        logic [31:0]            axi_wdata;
        logic [3:0]             axi_wstrb;
        logic                   axi_bvalid;
        logic                   axi_bready;
        logic [1:0]             axi_bresp;
        logic                   axi_arvalid;
        logic                   axi_arready;
        logic [15:0]            axi_araddr;
        logic                   axi_rvalid;
        logic                   axi_rready;
        logic [31:0]            axi_rdata;
        logic [1:0]             axi_rresp;
        logic                   request;
        logic                   request_write;
        logic [15:0]            request_address;
        logic [31:0]            request_data;
        logic                   acknowledge;
        logic [31:0]            acknowledge_data;
        logic                   acknowledge_error;
        logic [32*51-1:0]       parse_table;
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

        // one access at a time, its valids held until this copy takes them
        assign axi_awvalid = open & ~cut & write & address_raised & ~address_taken[c];
        assign axi_wvalid = open & ~cut & write & data_raised & ~data_taken[c];
        assign axi_arvalid = open & ~cut & ~write & ~read_taken[c];
        assign axi_awaddr = write_address;
        assign axi_wdata = write_data;
        assign axi_wstrb = write_strobe;
        assign axi_araddr = read_address;
        assign axi_bready = c == DESIGN ? in_axi_bready : free_mutant_bready;
        assign axi_rready = c == DESIGN ? in_axi_rready : free_mutant_rready;

        assign count_event = free_count_event;
        assign sa_command_done = free_sa_command_done;
        assign sa_command_result = free_sa_command_result;

        if (c == DESIGN) begin : gen_design
            prs_axi_slave u_axi_slave (
                .clk   (in_clk_axi),
                .reset (axi_reset),
                .*
            );

            prs_csr #(
                .PARSE_STEPS (4)
            ) u_csr (
                .clk         (in_clk_core),
                .reset       (core_reset),
                .scan_enable (1'b0),
                .*
            );
        end else begin : gen_mutant
            prs_axi_slave_mutant u_axi_slave (
                .clk   (in_clk_axi),
                .reset (axi_reset),
                .*
            );

            prs_csr_mutant #(
                .PARSE_STEPS (4)
            ) u_csr (
                .clk         (in_clk_core),
                .reset       (core_reset),
                .scan_enable (1'b0),
                .*
            );
        end

        // nothing in flight between the slave and the registers, and no SA command open
        assign quiet[c] = ~request & ~acknowledge & ~axi_bvalid & ~axi_rvalid & ~axi_awready & ~axi_arready
                          & ~sa_command_valid;

        assign address_handshake[c] = axi_awvalid & axi_awready;
        assign data_handshake[c] = axi_wvalid & axi_wready;
        assign read_handshake[c] = axi_arvalid & axi_arready;
        assign write_answer[c] = axi_bvalid & axi_bready;
        assign read_answer[c] = axi_rvalid & axi_rready;
        assign response[c] = axi_bvalid ? axi_bresp : axi_rresp;
        assign response_data[c] = axi_bvalid ? 32'd0 : axi_rdata;
        assign responded[c] = answered[c] | axi_bvalid | axi_rvalid;

        // a response that no access of its channel waits for
        assign stray[c] = (write_answer[c] | read_answer[c]) & ~cut
                          & (~open | answered[c]
                             | (write_answer[c] & ~(write & address_taken[c] & data_taken[c]))
                             | (read_answer[c] & ~(~write & read_taken[c])));

        assign late[c] = lag[c] > 3'(LAG_LIMIT);

        assign lanes[c] = {parse_table, lookup_enable, default_interface, sa_command_valid, sa_command_read,
                           sa_command_set, sa_command_way, sa_command_data};
    end

    // An access is offered only after both copies have been quiet for two clk_axi edges, so the design
    // waits longer than it must after a misaligned write. A master may wait, and in that time the
    // registers change only by the lane side inputs, which both copies share.
    logic both_quiet;
    logic offer;
    logic axi_reset_seen;
    logic compare;

    assign both_quiet = &quiet & ~axi_reset & in_rst_axi_n;
    assign offer = ~open & (quiet_run == 2'd2) & (in_axi_awvalid | in_axi_wvalid | in_axi_arvalid);
    assign axi_reset_seen = ~in_rst_axi_n | axi_reset;
    assign compare = open & ~cut & (&answered);

    always_ff @(posedge in_clk_axi) begin
        quiet_run <= ~both_quiet ? 2'd0 : quiet_run == 2'd2 ? 2'd2 : quiet_run + 2'd1;

        if (offer) begin
            open <= 1'b1;
            write <= in_axi_awvalid | in_axi_wvalid;
            address_raised <= in_axi_awvalid;
            data_raised <= in_axi_wvalid;
            write_address <= in_axi_awaddr;
            write_data <= in_axi_wdata;
            write_strobe <= in_axi_wstrb;
            read_address <= in_axi_araddr;
            address_taken <= 2'b00;
            data_taken <= 2'b00;
            read_taken <= 2'b00;
            answered <= 2'b00;
        end else if (open & cut & (quiet_run == 2'd2)) begin
            open <= 1'b0;
            cut <= 1'b0;
        end else if (compare) begin
            open <= 1'b0;
        end else if (open) begin
            // the access is cut as soon as the master's reset falls, though the slave may still answer
            if (axi_reset_seen) begin
                cut <= 1'b1;
            end
            address_raised <= address_raised | in_axi_awvalid;
            data_raised <= data_raised | in_axi_wvalid;
            address_taken <= address_taken | address_handshake;
            data_taken <= data_taken | data_handshake;
            read_taken <= read_taken | read_handshake;
            for (int c = 0; c < 2; c++) begin
                if ((write_answer[c] | read_answer[c]) & ~answered[c]) begin
                    answered[c] <= 1'b1;
                    answer_response[c] <= response[c];
                    answer_data[c] <= response_data[c];
                end
            end
        end
    end

    // response lag of each copy behind the other
    always_ff @(posedge in_clk_axi) begin
        for (int c = 0; c < 2; c++) begin
            if (open & ~cut & responded[c] & ~responded[1-c]) begin
                lag[c] <= lag[c] == 3'd7 ? 3'd7 : lag[c] + 3'd1;
            end else begin
                lag[c] <= 3'd0;
            end
        end
    end

    // same responses in the same order
    always_ff @(posedge in_clk_axi) begin
        if ((|stray) | (|late) | (compare & ((answer_response[0] != answer_response[1])
                                             | (answer_data[0] != answer_data[1])))) begin
            failed <= 1'b1;
        end
    end

    assign trigger = failed | (lanes[0] != lanes[1]);

endmodule
