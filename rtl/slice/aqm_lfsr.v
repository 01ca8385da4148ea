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

    // Work out which bits of the state each bit after 16 steps of x^32 + x^22 + x^2 + x + 1
    // is the parity of, and XOR each set in one tree. The steps written one after another
    // synthesize into a chain 15 XORs deep.
    function [1023:0] leap_taps;
        input integer steps;
        integer step;
        integer i;
        reg [1023:0] taps;
        reg [31:0]   feedback;
        begin
            for (i = 0; i < 32; i = i + 1) begin
                taps[i*32 +: 32] = 32'd1 << i;
            end
            for (step = 0; step < steps; step = step + 1) begin
                feedback = taps[31*32 +: 32] ^ taps[21*32 +: 32] ^ taps[1*32 +: 32] ^ taps[0*32 +: 32];
                taps     = {taps[991:0], feedback};
            end
            leap_taps = taps;
        end
    endfunction

    localparam [1023:0] TAPS = leap_taps(16);

    wire [31:0] state_next;

    genvar b;

    generate
        for (b = 0; b < 32; b = b + 1) begin : g_leap
            assign state_next[b] = ^(state & TAPS[b*32 +: 32]);
        end
    endgenerate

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
