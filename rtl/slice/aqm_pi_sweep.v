// PI sweep datapath

module aqm_pi_sweep #(
    parameter MACROS = 1
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
    input  wire                   clearing,
    input  wire [6:0]             clear_row,

    input  wire                   pseudo_s3,
    input  wire                   sweep_s4,
    input  wire [9:0]             slot_queue,
    input  wire [15:0]            probability,
    input  wire [15:0]            last_delay,
    input  wire [15:0]            sweep_delay,

    input  wire [95:0]            alphas,
    input  wire [95:0]            betas,
    input  wire [127:0]           targets,
    input  wire [127:0]           p_maxes,

    output reg  [15:0]            slot_probability,
    output reg  [15:0]            slot_last_delay,

    output wire [2*MACROS-1:0]    dp_wr_en,
    output wire [6:0]             dp_wr_addr,
    output wire [63:0]            dp_wr_data,
    output wire [63:0]            dp_wr_mask
);

    // Hold the slot's drop-probability half-word. This gate and the delay's also open in
    // reset, which loads values that no write or capture reads before the next sweep slot.
    wire slot_half_clk;

    aqm_clock_gate u_gate_slot_half (
        .clk         (clk),
        .rst         (rst),
        .enable      (pseudo_s3),
        .test_enable (scan_en),
        .gated_clk   (slot_half_clk)
    );

    always @(posedge slot_half_clk) begin
        slot_probability <= probability;
        slot_last_delay  <= last_delay;
    end

    // select the class gains of the slot's queue
    wire [2:0] class_index = slot_queue[2:0];

    reg [11:0] alpha;
    reg [11:0] beta;
    reg [15:0] target;
    reg [15:0] p_max;

    always @(posedge clk) begin
        alpha  <= alphas[class_index*12 +: 12];
        beta   <= betas[class_index*12 +: 12];
        target <= targets[class_index*16 +: 16];
        p_max  <= p_maxes[class_index*16 +: 16];
    end

    // track each stage after the merge
    reg stage5;
    reg stage6;
    reg stage7;
    reg stage8;

    always @(posedge clk) begin
        if (rst) begin
            stage5 <= 1'b0;
            stage6 <= 1'b0;
            stage7 <= 1'b0;
            stage8 <= 1'b0;
        end else begin
            stage5 <= sweep_s4;
            stage6 <= stage5;
            stage7 <= stage6;
            stage8 <= stage7;
        end
    end

    // S5: form the errors
    reg  [15:0] delay;
    wire        delay_clk;

    aqm_clock_gate u_gate_delay (
        .clk         (clk),
        .rst         (rst),
        .enable      (sweep_s4),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always @(posedge delay_clk) begin
        delay <= sweep_delay;
    end

    reg [16:0] error_target;
    reg [16:0] error_change;

    always @(posedge clk) begin
        error_target <= {1'b0, delay} - {1'b0, target};
        error_change <= {1'b0, delay} - {1'b0, slot_last_delay};
    end

    // S6: multiply by six gain bits at a time
    reg signed [23:0] alpha_low;
    reg signed [23:0] alpha_high;
    reg signed [23:0] beta_low;
    reg signed [23:0] beta_high;

    always @(posedge clk) begin
        alpha_low  <= $signed({1'b0, alpha[5:0]})  * $signed(error_target);
        alpha_high <= $signed({1'b0, alpha[11:6]}) * $signed(error_target);
        beta_low   <= $signed({1'b0, beta[5:0]})   * $signed(error_change);
        beta_high  <= $signed({1'b0, beta[11:6]})  * $signed(error_change);
    end

    // S7: add p scaled by 256 and floor
    wire signed [31:0] alpha_sum = {{2{alpha_high[23]}}, alpha_high, 6'd0} + {{8{alpha_low[23]}}, alpha_low};
    wire signed [31:0] beta_sum  = {{2{beta_high[23]}}, beta_high, 6'd0} + {{8{beta_low[23]}}, beta_low};
    wire signed [31:0] total     = alpha_sum + beta_sum + {8'd0, slot_probability, 8'd0};
    wire        [23:0] updated   = total[31:8];

    reg [15:0] probability_sum;
    reg        probability_negative;
    reg        probability_wide;
    reg [15:0] p_max_held;

    always @(posedge clk) begin
        probability_sum      <= updated[15:0];
        probability_negative <= updated[23];
        probability_wide     <= |updated[22:16];
        p_max_held           <= p_max;
    end

    // S8: clamp to [0, p_max] on the way to the write port. P_MAX is sampled in S6 and held
    // here, because reading it in S8 would take a write that lands after S6.
    wire        above            = probability_wide || (probability_sum > p_max_held);
    wire [15:0] probability_next = probability_negative ? 16'd0 : (above ? p_max_held : probability_sum);

    // write the queue's half, or clear after reset
    wire [1:0] dp_index = (MACROS > 1) ? {slot_queue[9], slot_queue[1]} : {1'b0, slot_queue[1]};
    wire [2*MACROS-1:0] dp_onehot = {{(2*MACROS-1){1'b0}}, 1'b1} << dp_index;

    assign dp_wr_en   = clearing ? {(2*MACROS){1'b1}} : (dp_onehot & {(2*MACROS){stage8}});
    assign dp_wr_addr = clearing ? clear_row : slot_queue[8:2];
    assign dp_wr_data = clearing ? 64'd0 : {2{delay, probability_next}};
    assign dp_wr_mask = (clearing || !slot_queue[0]) ? {{32{clearing}}, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'd0};

endmodule
