// Clock gate wrapper

module aqm_clock_gate (
    input  wire clk,
    input  wire rst,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // Open the gate during reset so that gated registers see the reset edge.
    wire functional_enable = enable | rst;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (functional_enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
