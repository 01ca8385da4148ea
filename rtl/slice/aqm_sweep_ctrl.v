// Sweep and capture scheduling

module aqm_sweep_ctrl #(
    parameter [10:0] QUEUES = 11'd512
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       sweep_slot,
    input  wire       clear_done,
    input  wire       tick,

    input  wire       capture_pending,
    input  wire [9:0] capture_queue,
    input  wire       capture_clear_drops,
    output wire       capture_taken,

    output wire       issue,
    output wire [9:0] issue_queue,
    output reg  [9:0] slot_queue,
    output reg        slot_sweep,
    output reg        slot_capture,
    output reg        slot_clear_drops,
    output wire       pseudo_s3,
    output wire       pseudo_s4,

    output reg        running,
    output wire       overrun,
    output wire       sweep_done
);

    reg [9:0] sweep_queue;
    reg [4:0] group_count;
    reg [3:0] issued;

    // A waiting capture takes the slot after each group of 31 sweep slots,
    // or the next slot while no sweep runs.
    wire slot_open    = sweep_slot && clear_done;
    wire group_full   = (group_count == 5'd31);
    wire take_capture = slot_open && capture_pending && (!running || group_full);
    wire take_sweep   = slot_open && running && !take_capture;
    wire last_queue   = ({1'b0, sweep_queue} == QUEUES - 11'd1);

    assign issue         = take_capture || take_sweep;
    assign issue_queue   = take_capture ? capture_queue : sweep_queue;
    assign capture_taken = take_capture;
    assign overrun       = tick && running;
    assign sweep_done    = take_sweep && last_queue;

    wire start = tick && !running;

    always @(posedge clk) begin
        if (rst) begin
            running     <= 1'b0;
            group_count <= 5'd0;
        end else if (start) begin
            running     <= 1'b1;
            group_count <= 5'd0;
        end else if (take_sweep) begin
            group_count <= group_full ? 5'd1 : group_count + 5'd1;
            if (last_queue) begin
                running <= 1'b0;
            end
        end else if (take_capture) begin
            group_count <= 5'd0;
        end
    end

    // step the swept queue
    wire sweep_queue_clk;

    aqm_clock_gate u_gate_sweep_queue (
        .clk         (clk),
        .rst         (rst),
        .enable      (start || take_sweep),
        .test_enable (scan_en),
        .gated_clk   (sweep_queue_clk)
    );

    always @(posedge sweep_queue_clk) begin
        if (rst || start) begin
            sweep_queue <= 10'd0;
        end else begin
            sweep_queue <= sweep_queue + 10'd1;
        end
    end

    // hold the slot's kind until the next sweep slot
    always @(posedge clk) begin
        if (rst) begin
            slot_sweep       <= 1'b0;
            slot_capture     <= 1'b0;
            slot_clear_drops <= 1'b0;
        end else if (sweep_slot) begin
            slot_sweep       <= take_sweep;
            slot_capture     <= take_capture;
            slot_clear_drops <= take_capture && capture_clear_drops;
        end
    end

    // The gate also opens in reset, and the queue loaded then is never used, since the
    // slot's kind is cleared until the next sweep slot loads both.
    wire slot_queue_clk;

    aqm_clock_gate u_gate_slot_queue (
        .clk         (clk),
        .rst         (rst),
        .enable      (sweep_slot),
        .test_enable (scan_en),
        .gated_clk   (slot_queue_clk)
    );

    always @(posedge slot_queue_clk) begin
        slot_queue <= issue_queue;
    end

    always @(posedge clk) begin
        if (rst) begin
            issued <= 4'd0;
        end else begin
            issued <= {issued[2:0], issue};
        end
    end

    assign pseudo_s3 = issued[2];
    assign pseudo_s4 = issued[3];

endmodule
