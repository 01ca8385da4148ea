// Slice registers and record readout

module aqm_slice_regs #(
    parameter [10:0] QUEUES = 11'd512
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         cfg_req_valid,
    input  wire         cfg_req_write,
    input  wire [15:0]  cfg_req_addr,
    input  wire [31:0]  cfg_req_wdata,
    output wire         cfg_rsp_valid,
    output wire [7:0]   cfg_rsp_data,

    input  wire         clear_done,
    input  wire         sweep_running,
    input  wire         enq_range_error,
    input  wire         deq_range_error,
    input  wire         deq_stale,
    input  wire         sweep_overrun,
    input  wire         sweep_done,
    input  wire         occupancy_underflow,
    input  wire [223:0] occupancy,

    output wire [95:0]  alphas,
    output wire [95:0]  betas,
    output wire [127:0] targets,
    output wire [127:0] p_maxes,
    output wire [127:0] mark_limits,
    output wire [31:0]  avg_shifts,

    output reg  [31:0]  seed,
    output reg          seed_load,

    output reg          capture_pending,
    output reg  [9:0]   capture_queue,
    output reg          capture_clear_drops,
    input  wire         capture_taken,
    input  wire         capture_load,
    input  wire [63:0]  arrival,
    input  wire [63:0]  departure,
    input  wire [15:0]  slot_probability,
    input  wire [15:0]  slot_last_delay
);

    // register the request
    reg        request;
    reg        write;
    reg [15:0] address;
    reg [31:0] wdata;

    always @(posedge clk) begin
        if (rst) begin
            request <= 1'b0;
        end else begin
            request <= cfg_req_valid;
        end
    end

    always @(posedge clk) begin
        write   <= cfg_req_write;
        address <= cfg_req_addr;
        wdata   <= cfg_req_wdata;
    end

    // decode the address
    wire [2:0]  word         = address[2:0];
    wire        general      = (address[15:3] == 13'd0);
    wire        class_area   = (address[15:7] == 9'd0) && (address[6:3] >= 4'd2) && (address[6:3] <= 4'd9);
    wire [2:0]  class_index  = address[5:3] - 3'd2;
    wire        record       = address[15];
    wire [11:0] record_queue = address[14:3];
    wire        capture      = record && !write && ((word == 3'd0) || (word == 3'd7));
    wire        in_range     = (record_queue < {1'b0, QUEUES});

    wire        general_write = request && write && general;
    wire        class_write   = request && write && class_area;
    wire        start_capture = request && capture && in_range;
    wire        empty_capture = request && capture && !in_range;

    // register the events, then count them
    reg enq_range_event;
    reg deq_range_event;
    reg deq_stale_event;
    reg overrun_event;
    reg sweep_event;
    reg underflow_event;

    always @(posedge clk) begin
        if (rst) begin
            enq_range_event <= 1'b0;
            deq_range_event <= 1'b0;
            deq_stale_event <= 1'b0;
            overrun_event   <= 1'b0;
            sweep_event     <= 1'b0;
            underflow_event <= 1'b0;
        end else begin
            enq_range_event <= enq_range_error;
            deq_range_event <= deq_range_error;
            deq_stale_event <= deq_stale;
            overrun_event   <= sweep_overrun;
            sweep_event     <= sweep_done;
            underflow_event <= occupancy_underflow;
        end
    end

    // Count each event and clear on a write of its word, in the order enq_range,
    // deq_range, deq_stale, overrun and sweep
    localparam [14:0] COUNT_WORDS = {3'd7, 3'd5, 3'd4, 3'd3, 3'd2};

    wire [4:0]   count_event = {sweep_event, overrun_event, deq_stale_event, deq_range_event, enq_range_event};
    wire [159:0] counts;

    genvar k;

    generate
        for (k = 0; k < 5; k = k + 1) begin : g_count
            wire       clear = general_write && (word == COUNT_WORDS[k*3 +: 3]);
            wire       count_clk;
            reg [31:0] count;

            aqm_clock_gate u_gate_count (
                .clk         (clk),
                .rst         (rst),
                .enable      (clear || count_event[k]),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk) begin
                if (rst || clear) begin
                    count <= 32'd0;
                end else begin
                    count <= count + 32'd1;
                end
            end

            assign counts[k*32 +: 32] = count;
        end
    endgenerate

    wire [31:0] enq_range_count = counts[0*32 +: 32];
    wire [31:0] deq_range_count = counts[1*32 +: 32];
    wire [31:0] deq_stale_count = counts[2*32 +: 32];
    wire [31:0] overrun_count   = counts[3*32 +: 32];
    wire [31:0] sweep_count     = counts[4*32 +: 32];

    reg underflow_flag;

    always @(posedge clk) begin
        if (rst) begin
            underflow_flag <= 1'b0;
        end else if (underflow_event) begin
            underflow_flag <= 1'b1;
        end else if (general_write && word == 3'd6 && wdata[0]) begin
            underflow_flag <= 1'b0;
        end
    end

    // load the seed
    wire seed_write = general_write && (word == 3'd1);
    wire seed_clk;

    always @(posedge clk) begin
        if (rst) begin
            seed_load <= 1'b0;
        end else begin
            seed_load <= seed_write;
        end
    end

    aqm_clock_gate u_gate_seed (
        .clk         (clk),
        .rst         (rst),
        .enable      (seed_write),
        .test_enable (scan_en),
        .gated_clk   (seed_clk)
    );

    always @(posedge seed_clk) begin
        if (rst) begin
            seed <= 32'd1;
        end else begin
            seed <= wdata;
        end
    end

    // Write the class registers, each field of each class on a gate of its own. The
    // four-bit shifts are too small to gate and keep their enable.
    genvar c;

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_class
            wire        selected = class_write && (class_index == c);
            wire        alpha_clk;
            wire        beta_clk;
            wire        target_clk;
            wire        p_max_clk;
            wire        mark_limit_clk;
            reg  [11:0] alpha;
            reg  [11:0] beta;
            reg  [15:0] target;
            reg  [15:0] p_max;
            reg  [15:0] mark_limit;
            reg  [3:0]  avg_shift;

            aqm_clock_gate u_gate_alpha (
                .clk         (clk),
                .rst         (rst),
                .enable      (selected && word == 3'd0),
                .test_enable (scan_en),
                .gated_clk   (alpha_clk)
            );

            aqm_clock_gate u_gate_beta (
                .clk         (clk),
                .rst         (rst),
                .enable      (selected && word == 3'd1),
                .test_enable (scan_en),
                .gated_clk   (beta_clk)
            );

            aqm_clock_gate u_gate_target (
                .clk         (clk),
                .rst         (rst),
                .enable      (selected && word == 3'd2),
                .test_enable (scan_en),
                .gated_clk   (target_clk)
            );

            aqm_clock_gate u_gate_p_max (
                .clk         (clk),
                .rst         (rst),
                .enable      (selected && word == 3'd3),
                .test_enable (scan_en),
                .gated_clk   (p_max_clk)
            );

            aqm_clock_gate u_gate_mark_limit (
                .clk         (clk),
                .rst         (rst),
                .enable      (selected && word == 3'd4),
                .test_enable (scan_en),
                .gated_clk   (mark_limit_clk)
            );

            always @(posedge alpha_clk) begin
                alpha <= rst ? 12'd0 : wdata[11:0];
            end

            always @(posedge beta_clk) begin
                beta <= rst ? 12'd0 : wdata[11:0];
            end

            always @(posedge target_clk) begin
                target <= rst ? 16'h0080 : wdata[15:0];
            end

            always @(posedge p_max_clk) begin
                p_max <= rst ? 16'hFFFF : wdata[15:0];
            end

            always @(posedge mark_limit_clk) begin
                mark_limit <= rst ? 16'd0 : wdata[15:0];
            end

            always @(posedge clk) begin
                if (rst) begin
                    avg_shift <= 4'd4;
                end else if (selected && word == 3'd5) begin
                    avg_shift <= wdata[3:0];
                end
            end

            assign alphas[c*12 +: 12]      = alpha;
            assign betas[c*12 +: 12]       = beta;
            assign targets[c*16 +: 16]     = target;
            assign p_maxes[c*16 +: 16]     = p_max;
            assign mark_limits[c*16 +: 16] = mark_limit;
            assign avg_shifts[c*4 +: 4]    = avg_shift;
        end
    endgenerate

    // queue a record capture
    always @(posedge clk) begin
        if (rst) begin
            capture_pending <= 1'b0;
        end else if (start_capture) begin
            capture_pending <= 1'b1;
        end else if (capture_taken) begin
            capture_pending <= 1'b0;
        end
    end

    // The gate also opens in reset, which loads a queue that is used only after the
    // next capture request has loaded it again.
    wire capture_clk;

    aqm_clock_gate u_gate_capture (
        .clk         (clk),
        .rst         (rst),
        .enable      (start_capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_queue       <= record_queue[9:0];
        capture_clear_drops <= (word == 3'd7);
    end

    // load the holding register
    reg  [63:0] held_arrival;
    reg  [63:0] held_departure;
    reg  [31:0] held_probability;
    wire        held_clk;

    aqm_clock_gate u_gate_held (
        .clk         (clk),
        .rst         (rst),
        .enable      (capture_load || empty_capture),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        if (rst || empty_capture) begin
            held_arrival     <= 64'd0;
            held_departure   <= 64'd0;
            held_probability <= 32'd0;
        end else begin
            held_arrival     <= arrival;
            held_departure   <= departure;
            held_probability <= {slot_last_delay, slot_probability};
        end
    end

    reg capture_reply;

    always @(posedge clk) begin
        if (rst) begin
            capture_reply <= 1'b0;
        end else begin
            capture_reply <= capture_load;
        end
    end

    // select the read data
    reg [31:0] general_data;
    reg [31:0] class_data;
    reg [31:0] record_data;

    always @(*) begin
        case (word)
            3'd0:    general_data = {30'd0, sweep_running, clear_done};
            3'd1:    general_data = seed;
            3'd2:    general_data = enq_range_count;
            3'd3:    general_data = deq_range_count;
            3'd4:    general_data = deq_stale_count;
            3'd5:    general_data = overrun_count;
            3'd6:    general_data = {31'd0, underflow_flag};
            default: general_data = sweep_count;
        endcase
    end

    always @(*) begin
        case (word)
            3'd0:    class_data = {20'd0, alphas[class_index*12 +: 12]};
            3'd1:    class_data = {20'd0, betas[class_index*12 +: 12]};
            3'd2:    class_data = {16'd0, targets[class_index*16 +: 16]};
            3'd3:    class_data = {16'd0, p_maxes[class_index*16 +: 16]};
            3'd4:    class_data = {16'd0, mark_limits[class_index*16 +: 16]};
            3'd5:    class_data = {28'd0, avg_shifts[class_index*4 +: 4]};
            3'd6:    class_data = {4'd0, occupancy[class_index*28 +: 28]};
            default: class_data = 32'd0;
        endcase
    end

    always @(*) begin
        case (word)
            3'd1:    record_data = {12'd0, held_arrival[47:28]};
            3'd2:    record_data = {16'd0, held_arrival[63:48]};
            3'd3:    record_data = {4'd0, held_departure[27:0]};
            3'd4:    record_data = {12'd0, held_departure[47:28]};
            3'd5:    record_data = {16'd0, held_departure[63:48]};
            3'd6:    record_data = held_probability;
            default: record_data = 32'd0;
        endcase
    end

    // Reads answer in the cycle after the request, except captures, which
    // answer after the holding register has loaded in their sweep slot.
    wire        read_now  = request && !write && !(capture && in_range);
    wire [31:0] read_data = (record && !capture) ? record_data
                          : general             ? general_data
                          : class_area          ? class_data
                          : 32'd0;

    wire        reply_start = (request && !start_capture) || capture_reply;
    wire [31:0] reply_word  = capture_reply ? {4'd0, held_arrival[27:0]}
                            : read_now      ? read_data
                            : 32'd0;

    aqm_cfg_response u_response (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .start         (reply_start),
        .word          (reply_word),
        .cfg_rsp_valid (cfg_rsp_valid),
        .cfg_rsp_data  (cfg_rsp_data)
    );

endmodule
