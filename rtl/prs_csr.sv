module prs_csr #(
    parameter int PARSE_STEPS = 5
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_enable,
    input  logic             request,
    input  logic             request_write,
    input  logic [15:0]      request_address,
    input  logic [31:0]      request_data,
    output logic             acknowledge,
    output logic [31:0]      acknowledge_data,
    output logic             acknowledge_error,
    output logic [32*51-1:0] parse_table,
    output logic             lookup_enable,
    output logic [11:0]      default_interface,
    output logic             sa_command_valid,
    output logic             sa_command_read,
    output logic [7:0]       sa_command_set,
    output logic [1:0]       sa_command_way,
    output logic [127:0]     sa_command_data,
    input  logic             sa_command_done,
    input  logic [127:0]     sa_command_result,
    input  logic [7:0]       count_event
);

    localparam logic [31:0] IDENTIFICATION = {28'h5052000, 4'(PARSE_STEPS)};

    // word index within the page below the parse table
    localparam logic [5:0] WORD_IDENTIFICATION = 6'd0;
    localparam logic [5:0] WORD_CONTROL = 6'd1;
    localparam logic [5:0] WORD_DEFAULT_INTERFACE = 6'd2;
    localparam logic [5:0] WORD_STATUS = 6'd3;
    localparam logic [5:0] WORD_SA_COMMAND = 6'd8;
    localparam logic [5:0] WORD_COUNTER_CLEAR = 6'd16;

    // reset contents of the parse table, {mask, value} and {position, length, kind, class, enable}
    function automatic logic [31:0] reset_match(input int entry);
        case (entry)
            0: return {16'hFFFF, 16'h8100};
            1: return {16'hFFFF, 16'h88A8};
            2: return {16'hFFFF, 16'h88E5};
            3: return {16'hFFFF, 16'h0800};
            4: return {16'hFFFF, 16'h86DD};
            5: return {16'hFFFF, 16'd17};
            6: return {16'hFFFF, 16'd50};
            7: return {16'hFFFF, 16'd0};
            8: return {16'hFFFF, 16'd43};
            9: return {16'hFFFF, 16'd60};
            10: return {16'hFFFF, 16'd44};
            11: return {16'hFFFF, 16'd4500};
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [18:0] reset_action(input int entry);
        case (entry)
            0: return {12'd0, 4'd1, 2'd0, 1'b1};
            1: return {12'd0, 4'd1, 2'd0, 1'b1};
            2: return {12'd0, 4'd2, 2'd0, 1'b1};
            3: return {12'd0, 4'd3, 2'd0, 1'b1};
            4: return {12'd0, 4'd4, 2'd0, 1'b1};
            5: return {12'd0, 4'd6, 2'd1, 1'b1};
            6: return {12'd0, 4'd7, 2'd1, 1'b1};
            7: return {12'd0, 4'd5, 2'd1, 1'b1};
            8: return {12'd0, 4'd5, 2'd1, 1'b1};
            9: return {12'd0, 4'd5, 2'd1, 1'b1};
            10: return {12'd0, 4'd9, 2'd1, 1'b1};
            11: return {12'd0, 4'd7, 2'd2, 1'b1};
            default: return 19'd0;
        endcase
    endfunction

    logic         request_seen;
    logic         write_seen;
    logic [15:0]  address_seen;
    logic [31:0]  data_seen;
    logic         served;
    logic         start;
    logic         start_write;
    logic         command_issue;
    logic         complete;
    logic         status;
    logic [31:0]  sa_data [4];
    logic [127:0] sa_entry;
    logic         entry_acceptable;
    logic [31:0]  counter [8];
    logic [7:0]   counter_clear;
    logic [31:0]  table_word [64];
    logic [31:0]  read_word;

    // request copy, so that decoding starts from core flops
    always_ff @(posedge clk) begin
        if (reset) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request;
        end
    end

    always_ff @(posedge clk) begin
        write_seen <= request_write;
        address_seen <= request_address;
        data_seen <= request_data;
    end

    // an access is taken once per request, and never while an SA command is open
    assign start = request_seen & ~served & ~sa_command_valid;
    assign start_write = start & write_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            served <= 1'b0;
        end else begin
            served <= request_seen & (served | start);
        end
    end

    // address decode
    logic       aligned;
    logic       page_low;
    logic       page_table;
    logic [5:0] word;
    logic [4:0] entry_select;
    logic       action_select;
    logic       word_sa_data;
    logic       word_counter;
    logic       mapped;

    assign aligned = address_seen[1:0] == 2'b00;
    assign page_low = aligned & (address_seen[15:8] == 8'h00);
    assign page_table = aligned & (address_seen[15:8] == 8'h01);
    assign word = address_seen[7:2];
    assign entry_select = address_seen[7:3];
    assign action_select = address_seen[2];
    assign word_sa_data = word[5:2] == 4'b0001;
    assign word_counter = word[5:3] == 3'b100;
    assign mapped = page_table | (page_low & ((word < 6'd4) | word_sa_data | (word == WORD_SA_COMMAND) | (word == WORD_COUNTER_CLEAR) | word_counter));

    // SA command slot
    logic write_command;

    assign sa_entry = {sa_data[3], sa_data[2], sa_data[1], sa_data[0]};
    assign sa_command_data = sa_entry;
    assign write_command = start_write & page_low & (word == WORD_SA_COMMAND);

    // entry checks of a write command
    logic [3:0] cipher;
    logic       macsec_suite;
    logic       esp_suite;
    logic       family_match;

    assign cipher = sa_entry[43:40];
    assign macsec_suite = (cipher >= 4'h1) & (cipher <= 4'h4);
    assign esp_suite = (cipher == 4'h8) | (cipher == 4'h9) | (cipher == 4'hA) | (cipher == 4'hC) | (cipher == 4'hD);
    assign family_match = sa_entry[126] ? macsec_suite : esp_suite;
    assign entry_acceptable = ~sa_entry[127] | (family_match & (sa_entry[39:32] <= 8'd64) & (sa_entry[31:26] <= 6'd32));

    assign command_issue = write_command & (data_seen[16] | entry_acceptable);

    always_ff @(posedge clk) begin
        if (reset) begin
            sa_command_valid <= 1'b0;
        end else if (command_issue) begin
            sa_command_valid <= 1'b1;
        end else if (sa_command_done) begin
            sa_command_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (command_issue) begin
            sa_command_read <= data_seen[16];
            sa_command_set <= data_seen[7:0];
            sa_command_way <= data_seen[9:8];
        end
    end

    // handshake answer
    assign complete = (start & ~command_issue) | (sa_command_valid & sa_command_done);

    always_ff @(posedge clk) begin
        if (reset) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_seen & (acknowledge | complete);
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            acknowledge_error <= ~mapped;
            acknowledge_data <= (write_seen | ~mapped) ? 32'd0 : read_word;
        end
    end

    // control and status
    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_enable <= 1'b1;
            default_interface <= 12'd0;
            status <= 1'b0;
        end else begin
            if (start_write & page_low & (word == WORD_CONTROL)) begin
                lookup_enable <= data_seen[0];
            end
            if (start_write & page_low & (word == WORD_DEFAULT_INTERFACE)) begin
                default_interface <= data_seen[11:0];
            end
            if (write_command) begin
                status <= ~command_issue;
            end
        end
    end

    // SA staging words, one gated bank each
    logic sa_data_load;

    assign sa_data_load = sa_command_valid & sa_command_done & sa_command_read;

    for (genvar n = 0; n < 4; n++) begin : gen_sa_data
        logic        word_write;
        logic        word_clock;
        logic [31:0] value;

        assign word_write = start_write & page_low & word_sa_data & (word[1:0] == 2'(n));

        prs_clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | word_write | sa_data_load),
            .test_enable (scan_enable),
            .gated_clk   (word_clock)
        );

        always_ff @(posedge word_clock) begin
            if (reset) begin
                value <= 32'd0;
            end else if (sa_data_load) begin
                value <= sa_command_result[32*n +: 32];
            end else begin
                value <= data_seen;
            end
        end

        assign sa_data[n] = value;
    end

    // event counters, where a clear wins over an event of the same cycle
    assign counter_clear = (start_write & page_low & (word == WORD_COUNTER_CLEAR)) ? data_seen[7:0] : 8'd0;

    for (genvar n = 0; n < 8; n++) begin : gen_counter
        logic        counter_clock;
        logic [31:0] count;

        prs_clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | counter_clear[n] | count_event[n]),
            .test_enable (scan_enable),
            .gated_clk   (counter_clock)
        );

        always_ff @(posedge counter_clock) begin
            if (reset | counter_clear[n]) begin
                count <= 32'd0;
            end else begin
                count <= count + 32'd1;
            end
        end

        assign counter[n] = count;
    end

    // parse table, one gated bank per register
    for (genvar i = 0; i < 32; i++) begin : gen_entry
        logic        match_write;
        logic        action_write;
        logic        match_clock;
        logic        action_clock;
        logic [31:0] match;
        logic [18:0] action;

        assign match_write = start_write & page_table & (entry_select == 5'(i)) & ~action_select;
        assign action_write = start_write & page_table & (entry_select == 5'(i)) & action_select;

        prs_clock_gate u_match_gate (
            .clk         (clk),
            .enable      (reset | match_write),
            .test_enable (scan_enable),
            .gated_clk   (match_clock)
        );

        prs_clock_gate u_action_gate (
            .clk         (clk),
            .enable      (reset | action_write),
            .test_enable (scan_enable),
            .gated_clk   (action_clock)
        );

        always_ff @(posedge match_clock) begin
            if (reset) begin
                match <= reset_match(i);
            end else begin
                match <= data_seen;
            end
        end

        always_ff @(posedge action_clock) begin
            if (reset) begin
                action <= reset_action(i);
            end else begin
                action <= {data_seen[21:16], data_seen[13:8], data_seen[7:4], data_seen[2:1], data_seen[0]};
            end
        end

        assign parse_table[51*i +: 51] = {action, match};
        assign table_word[2*i] = match;
        assign table_word[2*i+1] = {10'd0, action[18:13], 2'd0, action[12:7], action[6:3], 1'b0, action[2:1], action[0]};
    end

    // read data
    logic [2:0] counter_select;
    logic [1:0] sa_data_select;

    assign counter_select = word[2:0];
    assign sa_data_select = word[1:0];

    always_comb begin
        read_word = 32'd0;
        if (page_table) begin
            read_word = table_word[word];
        end else if (word_counter) begin
            read_word = counter[counter_select];
        end else if (word_sa_data) begin
            read_word = sa_data[sa_data_select];
        end else begin
            case (word)
                WORD_IDENTIFICATION: read_word = IDENTIFICATION;
                WORD_CONTROL: read_word = {31'd0, lookup_enable};
                WORD_DEFAULT_INTERFACE: read_word = {20'd0, default_interface};
                WORD_STATUS: read_word = {31'd0, status};
                default: read_word = 32'd0;
            endcase
        end
    end

endmodule
