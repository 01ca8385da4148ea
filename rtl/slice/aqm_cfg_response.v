// Register response serializer

module aqm_cfg_response (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        start,
    input  wire [31:0] word,
    output reg         cfg_rsp_valid,
    output wire [7:0]  cfg_rsp_data
);

    reg [31:0] shift;
    reg [1:0]  remaining;

    // send the word least significant byte first
    always @(posedge clk) begin
        if (rst) begin
            cfg_rsp_valid <= 1'b0;
            remaining     <= 2'd0;
        end else if (start) begin
            cfg_rsp_valid <= 1'b1;
            remaining     <= 2'd3;
        end else if (cfg_rsp_valid) begin
            cfg_rsp_valid <= (remaining != 2'd0);
            remaining     <= remaining - 2'd1;
        end
    end

    // The gate also opens in reset. Keep the load condition here as well, because the
    // port shows the low byte in every cycle.
    wire shift_clk;

    aqm_clock_gate u_gate_shift (
        .clk         (clk),
        .rst         (rst),
        .enable      (start || cfg_rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always @(posedge shift_clk) begin
        if (start) begin
            shift <= word;
        end else if (cfg_rsp_valid) begin
            shift <= {8'd0, shift[31:8]};
        end
    end

    assign cfg_rsp_data = shift[7:0];

endmodule
