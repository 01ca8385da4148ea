// Slot counter and memory clear

module aqm_slot_ctrl (
    input  wire       clk,
    input  wire       rst,
    input  wire       rst_port,
    input  wire       scan_en,
    output reg        ready,
    output reg        sweep_slot,
    output wire       clearing,
    output wire       clear_done,
    output wire [6:0] clear_row
);

    reg [3:0] slot;
    reg [7:0] clear_count;

    wire [3:0] slot_next       = (slot == 4'd9) ? 4'd0 : slot + 4'd1;
    wire       clear_done_next = clear_count[7] || (clear_count[6:0] == 7'd127);

    always @(posedge clk) begin
        // Start at cycle 1, since the registered reset ends one cycle after the port.
        if (rst) begin
            slot       <= 4'd1;
            sweep_slot <= 1'b0;
            ready      <= 1'b0;
        end else begin
            slot       <= slot_next;
            sweep_slot <= (slot_next == 4'd9);
            ready      <= clear_done_next && (slot_next != 4'd9) && !rst_port;
        end
    end

    // count the clear, then stop
    wire clear_count_clk;

    aqm_clock_gate u_gate_clear_count (
        .clk         (clk),
        .rst         (rst),
        .enable      (!clear_count[7]),
        .test_enable (scan_en),
        .gated_clk   (clear_count_clk)
    );

    always @(posedge clear_count_clk) begin
        if (rst) begin
            clear_count <= 8'd1;
        end else begin
            clear_count <= clear_count + 8'd1;
        end
    end

    // Clear row 0 while in reset and rows 1 to 127 in cycles 1 to 127
    assign clearing   = rst || !clear_count[7];
    assign clear_done = clear_count[7] && !rst;
    assign clear_row  = rst ? 7'd0 : clear_count[6:0];

    // Check that clear_done is low in reset. Case equality lets unknowns before the first reset edge pass.
    always @(posedge clk) begin
        assert (!((rst === 1'b1) && (clear_done === 1'b1)));
    end

endmodule
