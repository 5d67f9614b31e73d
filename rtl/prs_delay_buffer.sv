module prs_delay_buffer #(
    parameter int DELAY = 16
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_enable,
    input  logic [319:0] write_word,
    output logic [319:0] read_word,
    output logic         primed
);

    // the read trails the write by DELAY - 1 words, since read data arrives a cycle after its address
    localparam logic [5:0] READ_START = 6'(64 - (DELAY - 1));

    logic [5:0] write_address;
    logic [5:0] read_address;
    logic       port_enable;

    // address counters
    always_ff @(posedge clk) begin
        if (reset) begin
            write_address <= '0;
            read_address <= READ_START;
            primed <= 1'b0;
        end else begin
            write_address <= write_address + 6'd1;
            read_address <= read_address + 6'd1;
            if (read_address == 6'd0) begin
                primed <= 1'b1;
            end
        end
    end

    // macros stay quiet during scan shift
    assign port_enable = ~scan_enable;

    prs_sram_2p_64x64 u_bank0 (
        .clk           (clk),
        .write_enable  (port_enable),
        .write_address (write_address),
        .write_data    (write_word[63:0]),
        .read_enable   (port_enable),
        .read_address  (read_address),
        .read_data     (read_word[63:0])
    );

    prs_sram_2p_64x64 u_bank1 (
        .clk           (clk),
        .write_enable  (port_enable),
        .write_address (write_address),
        .write_data    (write_word[127:64]),
        .read_enable   (port_enable),
        .read_address  (read_address),
        .read_data     (read_word[127:64])
    );

    prs_sram_2p_64x64 u_bank2 (
        .clk           (clk),
        .write_enable  (port_enable),
        .write_address (write_address),
        .write_data    (write_word[191:128]),
        .read_enable   (port_enable),
        .read_address  (read_address),
        .read_data     (read_word[191:128])
    );

    prs_sram_2p_64x64 u_bank3 (
        .clk           (clk),
        .write_enable  (port_enable),
        .write_address (write_address),
        .write_data    (write_word[255:192]),
        .read_enable   (port_enable),
        .read_address  (read_address),
        .read_data     (read_word[255:192])
    );

    prs_sram_2p_64x64 u_bank4 (
        .clk           (clk),
        .write_enable  (port_enable),
        .write_address (write_address),
        .write_data    (write_word[319:256]),
        .read_enable   (port_enable),
        .read_address  (read_address),
        .read_data     (read_word[319:256])
    );

endmodule
