// Reset case: one valid without a reset

module reset_unknown (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       in_valid,
    output wire       in_ready,
    output reg        out_valid,
    output reg  [7:0] out_data
);

    reg busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= in_valid;
        end
    end

    assign in_ready = !busy;

    // out_valid has no reset, so it stays unknown until the first transfer
    always @(posedge clk) begin
        if (in_valid) begin
            out_valid <= 1'b1;
            out_data  <= 8'h5a;
        end
    end

endmodule
