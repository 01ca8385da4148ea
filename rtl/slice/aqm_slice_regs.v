// Slice registers and record readout

module aqm_slice_regs #(
    parameter [10:0] QUEUES = 11'd512
) (
    input  wire         clk,
    input  wire         rst,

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

    output reg  [95:0]  alphas,
    output reg  [95:0]  betas,
    output reg  [127:0] targets,
    output reg  [127:0] p_maxes,
    output reg  [127:0] mark_limits,
    output reg  [31:0]  avg_shifts,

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

    reg [31:0] enq_range_count;
    reg [31:0] deq_range_count;
    reg [31:0] deq_stale_count;
    reg [31:0] overrun_count;
    reg [31:0] sweep_count;
    reg        underflow_flag;

    always @(posedge clk) begin
        if (rst) begin
            enq_range_count <= 32'd0;
            deq_range_count <= 32'd0;
            deq_stale_count <= 32'd0;
            overrun_count   <= 32'd0;
            sweep_count     <= 32'd0;
            underflow_flag  <= 1'b0;
        end else begin
            if (general_write && word == 3'd2) begin
                enq_range_count <= 32'd0;
            end else begin
                enq_range_count <= enq_range_count + {31'd0, enq_range_event};
            end
            if (general_write && word == 3'd3) begin
                deq_range_count <= 32'd0;
            end else begin
                deq_range_count <= deq_range_count + {31'd0, deq_range_event};
            end
            if (general_write && word == 3'd4) begin
                deq_stale_count <= 32'd0;
            end else begin
                deq_stale_count <= deq_stale_count + {31'd0, deq_stale_event};
            end
            if (general_write && word == 3'd5) begin
                overrun_count <= 32'd0;
            end else begin
                overrun_count <= overrun_count + {31'd0, overrun_event};
            end
            if (general_write && word == 3'd7) begin
                sweep_count <= 32'd0;
            end else begin
                sweep_count <= sweep_count + {31'd0, sweep_event};
            end
            if (underflow_event) begin
                underflow_flag <= 1'b1;
            end else if (general_write && word == 3'd6 && wdata[0]) begin
                underflow_flag <= 1'b0;
            end
        end
    end

    // load the seed
    always @(posedge clk) begin
        if (rst) begin
            seed      <= 32'd1;
            seed_load <= 1'b0;
        end else begin
            seed_load <= general_write && (word == 3'd1);
            if (general_write && word == 3'd1) begin
                seed <= wdata;
            end
        end
    end

    // write the class registers
    integer c;

    always @(posedge clk) begin
        if (rst) begin
            for (c = 0; c < 8; c = c + 1) begin
                alphas[c*12 +: 12]      <= 12'd0;
                betas[c*12 +: 12]       <= 12'd0;
                targets[c*16 +: 16]     <= 16'h0080;
                p_maxes[c*16 +: 16]     <= 16'hFFFF;
                mark_limits[c*16 +: 16] <= 16'd0;
                avg_shifts[c*4 +: 4]    <= 4'd4;
            end
        end else if (class_write) begin
            for (c = 0; c < 8; c = c + 1) begin
                if (class_index == c[2:0]) begin
                    case (word)
                        3'd0: alphas[c*12 +: 12]      <= wdata[11:0];
                        3'd1: betas[c*12 +: 12]       <= wdata[11:0];
                        3'd2: targets[c*16 +: 16]     <= wdata[15:0];
                        3'd3: p_maxes[c*16 +: 16]     <= wdata[15:0];
                        3'd4: mark_limits[c*16 +: 16] <= wdata[15:0];
                        3'd5: avg_shifts[c*4 +: 4]    <= wdata[3:0];
                        default: ;
                    endcase
                end
            end
        end
    end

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

    always @(posedge clk) begin
        if (start_capture) begin
            capture_queue       <= record_queue[9:0];
            capture_clear_drops <= (word == 3'd7);
        end
    end

    // load the holding register
    reg [63:0] held_arrival;
    reg [63:0] held_departure;
    reg [31:0] held_probability;

    always @(posedge clk) begin
        if (rst || empty_capture) begin
            held_arrival     <= 64'd0;
            held_departure   <= 64'd0;
            held_probability <= 32'd0;
        end else if (capture_load) begin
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
        .start         (reply_start),
        .word          (reply_word),
        .cfg_rsp_valid (cfg_rsp_valid),
        .cfg_rsp_data  (cfg_rsp_data)
    );

endmodule
