module prs_transit (
    input  logic         clk,
    input  logic [511:0] tr_in,
    output logic [511:0] tr_out
);

    logic [511:0] stage1;
    logic [511:0] stage2;

    always_ff @(posedge clk) begin
        stage1 <= tr_in;
        stage2 <= stage1;
    end

    assign tr_out = stage2;

endmodule
