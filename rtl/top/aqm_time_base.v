// Time base and PI tick

module aqm_time_base (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        epoch_in,
    input  wire        scan_en,

    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [23:0] reg_wdata,
    output reg  [31:0] reg_rdata,

    output reg         slice_reset,
    output reg  [23:0] time_value,
    output reg         tick,
    output reg         epoch
);

    localparam PERIOD_DEFAULT = 24'd8000;

    reg  [23:0] period;
    reg         period_short;
    reg         period_single;
    reg  [23:0] tick_count;
    reg         tick_due;

    wire period_write = reg_write && reg_addr == 16'h0001;

    // Hold the period register
    wire period_clk;

    aqm_clock_gate u_gate_period (
        .clk         (core_clk),
        .rst         (core_reset),
        .enable      (period_write),
        .test_enable (scan_en),
        .gated_clk   (period_clk)
    );

    always @(posedge period_clk) begin
        if (core_reset) begin
            period        <= PERIOD_DEFAULT;
            period_short  <= 1'b0;
            period_single <= 1'b0;
        end else begin
            period        <= reg_wdata;
            period_short  <= (reg_wdata <= 24'd2);
            period_single <= (reg_wdata <= 24'd1);
        end
    end

    // Register the reset and epoch beside the time so they leave together
    always @(posedge core_clk) begin
        slice_reset <= core_reset;
        epoch       <= epoch_in;
    end

    // Count time from the first cycle out of reset
    always @(posedge core_clk) begin
        if (slice_reset) begin
            time_value <= 24'd0;
        end else begin
            time_value <= time_value + 24'd1;
        end
    end

    // Raise the tick every PI_PERIOD cycles, the first in cycle PI_PERIOD - 1.
    // The count runs three ahead of the cycles since the last tick, so it
    // equals PI_PERIOD two cycles before the next, and tick_due is registered
    // a cycle ahead from the next count and the next period, a write in
    // flight included. A count past the period always raises the tick in the
    // next cycle, so its wrap near 2^24 never reaches the tick.
    always @(posedge core_clk) begin
        if (slice_reset || tick) begin
            tick_count <= 24'd3;
            tick       <= period_single;
            tick_due   <= period_write ? (reg_wdata <= 24'd2) : period_short;
        end else begin
            tick_count <= tick_count + 24'd1;
            tick       <= tick_due;
            tick_due   <= period_write ? (tick_count >= reg_wdata) : (tick_due || tick_count == period);
        end
    end

    // Read the time registers
    always @(posedge core_clk) begin
        case (reg_addr)
            16'h0001: reg_rdata <= {8'd0, period};
            16'h0002: reg_rdata <= {8'd0, time_value};
            default:  reg_rdata <= 32'd0;
        endcase
    end

endmodule
