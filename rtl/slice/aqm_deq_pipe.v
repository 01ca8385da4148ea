// Dequeue pipeline

module aqm_deq_pipe #(
    parameter [10:0] QUEUES = 11'd512,
    parameter MACROS = 1
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     clearing,
    input  wire [6:0]               clear_row,

    input  wire                     deq_accept,
    input  wire [44:0]              deq_fields,
    input  wire [19:0]              time_stamp,
    input  wire                     epoch,

    input  wire                     pseudo_issue,
    input  wire [9:0]               pseudo_queue,
    input  wire                     sweep,
    input  wire [27:0]              arrival_bytes,
    input  wire [31:0]              avg_shifts,

    output wire [4*MACROS-1:0]      dep_rd_en,
    output wire [6:0]               dep_rd_addr,
    input  wire [4*MACROS*64-1:0]   dep_rd_data,
    output wire [4*MACROS-1:0]      dep_wr_en,
    output wire [6:0]               dep_wr_addr,
    output wire [63:0]              dep_wr_data,
    output wire [63:0]              departure,
    output wire [15:0]              sweep_delay,

    output wire                     range_error,
    output wire                     stale,
    output wire                     depart_valid,
    output wire [2:0]               depart_class,
    output wire [13:0]              depart_length
);

    // D1: accepted descriptor or sweep-slot pseudo-update
    reg        d1_desc;
    reg        d1_pseudo;
    reg [9:0]  d1_queue;
    reg [13:0] d1_length;
    reg [19:0] d1_enqueued;
    reg        d1_enqueue_epoch;
    reg [19:0] d1_now;
    reg        d1_epoch;

    always @(posedge clk) begin
        if (rst) begin
            d1_desc   <= 1'b0;
            d1_pseudo <= 1'b0;
        end else begin
            d1_desc   <= deq_accept;
            d1_pseudo <= pseudo_issue;
        end
    end

    always @(posedge clk) begin
        d1_queue         <= pseudo_issue ? pseudo_queue : deq_fields[9:0];
        d1_length        <= deq_fields[23:10];
        d1_enqueued      <= deq_fields[43:24];
        d1_enqueue_epoch <= deq_fields[44];
        d1_now           <= time_stamp;
        d1_epoch         <= epoch;
    end

    wire d1_in_range = ({1'b0, d1_queue} < QUEUES);
    wire d1_current  = (d1_enqueue_epoch == d1_epoch);
    wire d1_update   = d1_desc && d1_in_range && d1_current;

    assign range_error = d1_desc && !d1_in_range;
    assign stale       = d1_desc && !d1_current;

    // compute the sojourn in 16 ns units
    wire [19:0] d1_elapsed = d1_now - d1_enqueued;
    wire [15:0] d1_sojourn = (|d1_elapsed[19:16]) ? 16'hFFFF : d1_elapsed[15:0];

    // register stage D2
    reg        d2_update;
    reg        d2_pseudo;
    reg [9:0]  d2_queue;
    reg [13:0] d2_length;
    reg [15:0] d2_sojourn;
    reg [3:0]  d2_shift;

    always @(posedge clk) begin
        if (rst) begin
            d2_update <= 1'b0;
            d2_pseudo <= 1'b0;
        end else begin
            d2_update <= d1_update;
            d2_pseudo <= d1_pseudo;
        end
    end

    always @(posedge clk) begin
        d2_queue   <= d1_queue;
        d2_length  <= d1_length;
        d2_sojourn <= d1_sojourn;
        d2_shift   <= avg_shifts[d1_queue[2:0]*4 +: 4];
    end

    // read the departure record
    wire d2_active = d2_update || d2_pseudo;
    wire [2:0] d2_index = (MACROS > 1) ? {d2_queue[9], d2_queue[1:0]} : {1'b0, d2_queue[1:0]};
    wire [4*MACROS-1:0] d2_onehot = {{(4*MACROS-1){1'b0}}, 1'b1} << d2_index;

    assign dep_rd_en   = d2_onehot & {(4*MACROS){d2_active}};
    assign dep_rd_addr = d2_queue[8:2];

    // register stage D3
    reg                d3_update;
    reg                d3_pseudo;
    reg [9:0]          d3_queue;
    reg [13:0]         d3_length;
    reg [15:0]         d3_sojourn;
    reg [3:0]          d3_shift;
    reg [4*MACROS-1:0] d3_source;

    always @(posedge clk) begin
        if (rst) begin
            d3_update <= 1'b0;
            d3_pseudo <= 1'b0;
        end else begin
            d3_update <= d2_update;
            d3_pseudo <= d2_pseudo;
        end
    end

    always @(posedge clk) begin
        d3_queue   <= d2_queue;
        d3_length  <= d2_length;
        d3_sojourn <= d2_sojourn;
        d3_shift   <= d2_shift;
        d3_source  <= d2_onehot;
    end

    // D4: register the deltas and split the sojourn at bit k
    wire [14:0] d3_low_mask = ~(15'h7FFF << d3_shift);

    reg                d4_write;
    reg [9:0]          d4_queue;
    reg [4*MACROS-1:0] d4_target;
    reg [13:0]         d4_length_add;
    reg                d4_update;
    reg                d4_sweep;
    reg [15:0]         d4_sojourn;
    reg [15:0]         d4_sojourn_high;
    reg [14:0]         d4_sojourn_low;
    reg [3:0]          d4_shift;
    reg [14:0]         d4_low_mask;

    always @(posedge clk) begin
        if (rst) begin
            d4_write <= 1'b0;
        end else begin
            d4_write <= d3_update || d3_pseudo;
        end
    end

    always @(posedge clk) begin
        d4_queue        <= d3_queue;
        d4_target       <= d3_source;
        d4_length_add   <= d3_update ? d3_length : 14'd0;
        d4_update       <= d3_update;
        d4_sweep        <= d3_pseudo && sweep;
        d4_sojourn      <= d3_sojourn;
        d4_sojourn_high <= d3_sojourn >> d3_shift;
        d4_sojourn_low  <= d3_sojourn[14:0] & d3_low_mask;
        d4_shift        <= d3_shift;
        d4_low_mask     <= d3_low_mask;
    end

    // D4: accumulate and forward
    wire [63:0] operand;
    wire [63:0] result;

    aqm_record_merge #(
        .WIDTH   (64),
        .QBITS   (10),
        .SOURCES (4*MACROS)
    ) u_merge (
        .clk       (clk),
        .rst       (rst),
        .clearing  (clearing),
        .clear_row (clear_row),
        .s3_queue  (d3_queue),
        .s3_source (d3_source),
        .read_data (dep_rd_data),
        .s4_write  (d4_write),
        .s4_queue  (d4_queue),
        .s4_target (d4_target),
        .s4_row    (d4_queue[8:2]),
        .result    (result),
        .operand   (operand),
        .wr_en     (dep_wr_en),
        .wr_addr   (dep_wr_addr),
        .wr_data   (dep_wr_data)
    );

    // add the length and carry-select the upper half
    wire [14:0] bytes_low    = {1'b0, operand[13:0]} + {1'b0, d4_length_add};
    wire [13:0] bytes_high   = bytes_low[14] ? operand[27:14] + 14'd1 : operand[27:14];
    wire [27:0] bytes_next   = {bytes_high, bytes_low[13:0]};
    wire [19:0] packets_next = operand[47:28] + {19'd0, d4_update};
    wire [15:0] average      = operand[63:48];

    // Step the average by (s - a) / 2^k, rounded away from zero. Split both
    // at bit k, so that a + floor((s - a) / 2^k) = a + sH - aH - [sL < aL],
    // and add one for a positive difference with a remainder. Only a is
    // shifted here, which keeps the subtractor out of this loop.
    wire [15:0] average_high = average >> d4_shift;
    wire [14:0] average_low  = average[14:0] & d4_low_mask;
    wire        borrow       = (d4_sojourn_low < average_low);
    wire        round_up     = (d4_sojourn > average) && (d4_sojourn_low != average_low);
    wire [1:0]  correction   = {1'b0, !borrow} + {1'b0, round_up};
    wire [15:0] stepped      = average + d4_sojourn_high + ~average_high + {14'd0, correction};

    // an empty queue reads as zero delay in its sweep slot
    wire        empty        = (arrival_bytes == operand[27:0]);
    wire        clear_delay  = d4_sweep && empty;
    wire [15:0] average_next = d4_update ? stepped : (clear_delay ? 16'd0 : average);

    assign result      = {average_next, packets_next, bytes_next};
    assign departure   = operand;
    assign sweep_delay = empty ? 16'd0 : average;


    // report the class occupancy
    assign depart_valid  = d4_update;
    assign depart_class  = d4_queue[2:0];
    assign depart_length = d4_length_add;

endmodule
