// Leap-forward LFSR

module aqm_lfsr (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        advance,
    input  wire        load,
    input  wire [31:0] seed,
    output wire [15:0] draw
);

    reg [31:0] state;

    // take 16 steps of x^32 + x^22 + x^2 + x + 1
    function [31:0] leap;
        input [31:0] value;
        integer step;
        reg [31:0] bits;
        begin
            bits = value;
            for (step = 0; step < 16; step = step + 1) begin
                bits = {bits[30:0], bits[31] ^ bits[21] ^ bits[1] ^ bits[0]};
            end
            leap = bits;
        end
    endfunction

    wire [31:0] state_next = leap(state);

    // step or load the state
    wire state_clk;

    aqm_clock_gate u_gate_state (
        .clk         (clk),
        .rst         (rst),
        .enable      (load || advance),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        if (rst) begin
            state <= 32'd1;
        end else if (load) begin
            state <= (seed == 32'd0) ? 32'd1 : seed;
        end else begin
            state <= state_next;
        end
    end

    assign draw = state_next[15:0];

endmodule
