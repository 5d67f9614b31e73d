module prs_axi_slave (
    input  logic        clk,
    input  logic        reset,
    input  logic        core_reset,
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [15:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [15:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    output logic        request,
    output logic        request_write,
    output logic [15:0] request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] acknowledge_data,
    input  logic        acknowledge_error
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic        write_ready;
    logic        read_ready;
    logic        write_offered;
    logic        idle;
    logic        write_taken;
    logic        read_taken;
    logic        write_refused;
    logic        read_refused;
    logic        answered;
    logic        answer_error;
    logic [31:0] read_data;

    // readies are registered, so they rise the cycle after both valids are seen
    assign write_offered = axi_awvalid & axi_wvalid;
    assign idle = ~write_ready & ~read_ready & ~request & ~axi_bvalid & ~axi_rvalid & ~acknowledge & ~core_reset;
    assign write_taken = write_ready & write_offered;
    assign read_taken = read_ready & axi_arvalid;

    // refusals answered here
    assign write_refused = core_reset | (axi_wstrb != 4'hF) | (axi_awaddr[1:0] != 2'b00);
    assign read_refused = core_reset | (axi_araddr[1:0] != 2'b00);

    // a core reset ends a forwarded access at once
    assign answered = request & (acknowledge | core_reset);
    assign answer_error = acknowledge_error | core_reset;

    // handshake state
    always_ff @(posedge clk) begin
        if (reset) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            request <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_bresp <= OKAY;
            axi_rvalid <= 1'b0;
            axi_rresp <= OKAY;
        end else begin
            write_ready <= idle & write_offered;
            read_ready <= idle & ~write_offered & axi_arvalid;

            if (write_taken) begin
                if (write_refused) begin
                    axi_bvalid <= 1'b1;
                    axi_bresp <= SLVERR;
                end else begin
                    request <= 1'b1;
                end
            end

            if (read_taken) begin
                if (read_refused) begin
                    axi_rvalid <= 1'b1;
                    axi_rresp <= SLVERR;
                end else begin
                    request <= 1'b1;
                end
            end

            if (answered) begin
                request <= 1'b0;
                if (request_write) begin
                    axi_bvalid <= 1'b1;
                    axi_bresp <= answer_error ? SLVERR : OKAY;
                end else begin
                    axi_rvalid <= 1'b1;
                    axi_rresp <= answer_error ? SLVERR : OKAY;
                end
            end

            if (axi_bvalid & axi_bready) begin
                axi_bvalid <= 1'b0;
            end

            if (axi_rvalid & axi_rready) begin
                axi_rvalid <= 1'b0;
            end
        end
    end

    // access and read data
    always_ff @(posedge clk) begin
        if (write_taken) begin
            request_write <= 1'b1;
            request_address <= axi_awaddr;
            request_data <= axi_wdata;
        end else if (read_taken) begin
            request_write <= 1'b0;
            request_address <= axi_araddr;
        end

        if (read_taken) begin
            read_data <= '0;
        end else if (answered & ~request_write) begin
            read_data <= (acknowledge & ~core_reset) ? acknowledge_data : '0;
        end
    end

    assign axi_awready = write_ready;
    assign axi_wready = write_ready;
    assign axi_arready = read_ready;

    // read data is zero outside a read response
    assign axi_rdata = read_data & {32{axi_rvalid}};

endmodule
