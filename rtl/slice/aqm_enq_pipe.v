// Enqueue pipeline

module aqm_enq_pipe #(
    parameter [10:0] QUEUES = 11'd512,
    parameter MACROS = 1
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     scan_en,
    input  wire                     clearing,
    input  wire [6:0]               clear_row,

    input  wire                     enq_accept,
    input  wire [25:0]              enq_fields,
    input  wire [19:0]              time_stamp,
    input  wire                     epoch,

    input  wire                     pseudo_issue,
    input  wire [9:0]               pseudo_queue,
    input  wire                     clear_drops,

    input  wire                     seed_load,
    input  wire [31:0]              seed,

    input  wire [2:0]               term_class,
    input  wire [15:0]              term_value,
    input  wire [127:0]             mark_limits,

    output reg                      vrd_valid,
    output wire [23:0]              vrd_data,

    output wire [2*MACROS-1:0]      dp_rd_en,
    output wire [6:0]               dp_rd_addr,
    input  wire [2*MACROS*64-1:0]   dp_rd_data,
    output reg  [15:0]              probability,
    output reg  [15:0]              last_delay,

    output wire [4*MACROS-1:0]      arr_rd_en,
    output wire [6:0]               arr_rd_addr,
    input  wire [4*MACROS*64-1:0]   arr_rd_data,
    output wire [4*MACROS-1:0]      arr_wr_en,
    output wire [6:0]               arr_wr_addr,
    output wire [63:0]              arr_wr_data,
    output wire [63:0]              arrival,

    output wire                     range_error,
    output wire                     admit_valid,
    output wire [7:0]               admit_select,
    output wire [13:0]              admit_length
);

    // E1: accepted descriptor or sweep-slot pseudo-update
    reg        e1_desc;
    reg        e1_pseudo;
    reg [9:0]  e1_queue;
    reg [13:0] e1_length;
    reg [1:0]  e1_ecn;
    reg [19:0] e1_stamp;
    reg        e1_epoch;

    always @(posedge clk) begin
        if (rst) begin
            e1_desc   <= 1'b0;
            e1_pseudo <= 1'b0;
        end else begin
            e1_desc   <= enq_accept;
            e1_pseudo <= pseudo_issue;
        end
    end

    always @(posedge clk) begin
        e1_queue  <= pseudo_issue ? pseudo_queue : enq_fields[9:0];
        e1_length <= enq_fields[23:10];
        e1_ecn    <= enq_fields[25:24];
        e1_stamp  <= time_stamp;
        e1_epoch  <= epoch;
    end

    wire e1_in_range = ({1'b0, e1_queue} < QUEUES);
    wire e1_active   = (e1_desc || e1_pseudo) && e1_in_range;

    assign range_error = e1_desc && !e1_in_range;

    // read the drop-probability word
    wire [1:0] e1_dp_index = (MACROS > 1) ? {e1_queue[9], e1_queue[1]} : {1'b0, e1_queue[1]};
    wire [2*MACROS-1:0] e1_dp_onehot = {{(2*MACROS-1){1'b0}}, 1'b1} << e1_dp_index;

    assign dp_rd_en   = e1_dp_onehot & {(2*MACROS){e1_active}};
    assign dp_rd_addr = e1_queue[8:2];

    // take the draw and the class terms
    wire [15:0] e1_draw;

    aqm_lfsr u_lfsr (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .advance (e1_desc),
        .load    (seed_load),
        .seed    (seed),
        .draw    (e1_draw)
    );

    reg  [2:0]   term_class_q;
    reg  [15:0]  term_value_q;
    wire [127:0] terms;

    always @(posedge clk) begin
        term_class_q <= term_class;
        term_value_q <= term_value;
    end

    // hold each class's term
    genvar c;

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_term
            wire       term_clk;
            reg [15:0] term;

            aqm_clock_gate u_gate_term (
                .clk         (clk),
                .rst         (rst),
                .enable      (term_class_q == c),
                .test_enable (scan_en),
                .gated_clk   (term_clk)
            );

            always @(posedge term_clk) begin
                if (rst) begin
                    term <= 16'd0;
                end else begin
                    term <= term_value_q;
                end
            end

            assign terms[c*16 +: 16] = term;
        end
    endgenerate

    // register stage E2
    reg                e2_desc;
    reg                e2_pseudo;
    reg                e2_in_range;
    reg [9:0]          e2_queue;
    reg [13:0]         e2_length;
    reg [1:0]          e2_ecn;
    reg [19:0]         e2_stamp;
    reg                e2_epoch;
    reg [15:0]         e2_draw;
    reg [15:0]         e2_term;
    reg [15:0]         e2_mark_limit;
    reg [2*MACROS-1:0] e2_dp_source;

    always @(posedge clk) begin
        if (rst) begin
            e2_desc   <= 1'b0;
            e2_pseudo <= 1'b0;
        end else begin
            e2_desc   <= e1_desc;
            e2_pseudo <= e1_pseudo;
        end
    end

    always @(posedge clk) begin
        e2_in_range   <= e1_in_range;
        e2_queue      <= e1_queue;
        e2_length     <= e1_length;
        e2_ecn        <= e1_ecn;
        e2_stamp      <= e1_stamp;
        e2_epoch      <= e1_epoch;
        e2_draw       <= e1_draw;
        e2_term       <= terms[e1_queue[2:0]*16 +: 16];
        e2_mark_limit <= mark_limits[e1_queue[2:0]*16 +: 16];
        e2_dp_source  <= e1_dp_onehot;
    end

    // select the queue's half of the drop-probability word
    reg  [63:0] e2_dp_word;
    integer m;

    always @(*) begin
        e2_dp_word = 64'd0;
        for (m = 0; m < 2*MACROS; m = m + 1) begin
            e2_dp_word = e2_dp_word | ({64{e2_dp_source[m]}} & dp_rd_data[m*64 +: 64]);
        end
    end

    wire [31:0] e2_dp_half = e2_queue[0] ? e2_dp_word[63:32] : e2_dp_word[31:0];

    always @(posedge clk) begin
        probability <= e2_dp_half[15:0];
        last_delay  <= e2_dp_half[31:16];
    end

    // Fold the pool term T into two bounds on p, so that E3 compares p with no adder in front.
    // p_eff = min(p + T, 0xFFFF) exceeds the draw exactly when p > draw - T and the draw is
    // below 0xFFFF, and p_eff is at most a limit below 0xFFFF exactly when p <= limit - T.
    // ECT(1) and CE, the L4S identifier, take 0xFFFE as their limit whatever the class's is.
    wire        e2_draw_full  = (e2_draw == 16'hFFFF);
    wire        e2_mark_all   = !e2_ecn[0] && (e2_mark_limit == 16'hFFFF);
    wire [15:0] e2_mark_top   = e2_ecn[0] ? 16'hFFFE : e2_mark_limit;
    wire [16:0] e2_draw_bound = {1'b0, e2_draw} - {1'b0, e2_draw_full ? 16'd0 : e2_term};
    wire [16:0] e2_mark_bound = (e2_ecn == 2'd0) ? 17'h1FFFF
                              : {1'b0, e2_mark_top} - {1'b0, e2_mark_all ? 16'd0 : e2_term};

    // read the arrival record
    wire e2_active = (e2_desc || e2_pseudo) && e2_in_range;
    wire [2:0] e2_arr_index = (MACROS > 1) ? {e2_queue[9], e2_queue[1:0]} : {1'b0, e2_queue[1:0]};
    wire [4*MACROS-1:0] e2_arr_onehot = {{(4*MACROS-1){1'b0}}, 1'b1} << e2_arr_index;

    assign arr_rd_en   = e2_arr_onehot & {(4*MACROS){e2_active}};
    assign arr_rd_addr = e2_queue[8:2];

    // register stage E3
    reg                e3_desc;
    reg                e3_pseudo;
    reg                e3_in_range;
    reg [9:0]          e3_queue;
    reg [13:0]         e3_length;
    reg [19:0]         e3_stamp;
    reg                e3_epoch;
    reg [16:0]         e3_draw_bound;
    reg [16:0]         e3_mark_bound;
    reg [4*MACROS-1:0] e3_source;

    always @(posedge clk) begin
        if (rst) begin
            e3_desc   <= 1'b0;
            e3_pseudo <= 1'b0;
        end else begin
            e3_desc   <= e2_desc;
            e3_pseudo <= e2_pseudo;
        end
    end

    always @(posedge clk) begin
        e3_in_range   <= e2_in_range;
        e3_queue      <= e2_queue;
        e3_length     <= e2_length;
        e3_stamp      <= e2_stamp;
        e3_epoch      <= e2_epoch;
        e3_draw_bound <= e2_draw_bound;
        e3_mark_bound <= e2_mark_bound;
        e3_source     <= e2_arr_onehot;
    end

    // decide the verdict
    wire        e3_congested  = ($signed({1'b0, probability}) > $signed(e3_draw_bound));
    wire        e3_markable   = ($signed({1'b0, probability}) <= $signed(e3_mark_bound));
    wire        e3_mark       = e3_in_range && e3_congested && e3_markable;
    wire        e3_drop       = !e3_in_range || (e3_congested && !e3_markable);
    wire [1:0]  e3_code       = e3_drop ? 2'd2 : (e3_mark ? 2'd1 : 2'd0);
    wire        e3_admit      = e3_desc && !e3_drop;

    always @(posedge clk) begin
        if (rst) begin
            vrd_valid <= 1'b0;
        end else begin
            vrd_valid <= e3_desc;
        end
    end

    reg [22:0] verdict;

    always @(posedge clk) begin
        verdict <= {e3_epoch, e3_stamp, e3_code};
    end

    assign vrd_data = {1'b0, verdict};

    // E4: register the deltas
    reg                e4_write;
    reg [9:0]          e4_queue;
    reg [4*MACROS-1:0] e4_target;
    reg [13:0]         e4_length_add;
    reg                e4_count_add;
    reg                e4_drop_add;
    reg                e4_clear_drops;

    always @(posedge clk) begin
        if (rst) begin
            e4_write <= 1'b0;
        end else begin
            e4_write <= (e3_desc || e3_pseudo) && e3_in_range;
        end
    end

    always @(posedge clk) begin
        e4_queue       <= e3_queue;
        e4_target      <= e3_source;
        e4_length_add  <= e3_admit ? e3_length : 14'd0;
        e4_count_add   <= e3_admit;
        e4_drop_add    <= e3_desc && e3_in_range && e3_drop;
        e4_clear_drops <= e3_pseudo && clear_drops;
    end

    // E4: accumulate and forward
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
        .s3_queue  (e3_queue),
        .s3_source (e3_source),
        .read_data (arr_rd_data),
        .s4_write  (e4_write),
        .s4_queue  (e4_queue),
        .s4_target (e4_target),
        .s4_row    (e4_queue[8:2]),
        .result    (result),
        .operand   (operand),
        .wr_en     (arr_wr_en),
        .wr_addr   (arr_wr_addr),
        .wr_data   (arr_wr_data)
    );

    // add the length and carry-select the upper half
    wire [14:0] bytes_low    = {1'b0, operand[13:0]} + {1'b0, e4_length_add};
    wire [13:0] bytes_high   = bytes_low[14] ? operand[27:14] + 14'd1 : operand[27:14];
    wire [27:0] bytes_next   = {bytes_high, bytes_low[13:0]};
    wire [19:0] packets_next = operand[47:28] + {19'd0, e4_count_add};
    wire [15:0] drops        = operand[63:48];
    wire        drops_full   = &drops;
    wire [15:0] drops_step   = drops + {15'd0, e4_drop_add && !drops_full};
    wire [15:0] drops_next   = e4_clear_drops ? 16'd0 : drops_step;

    assign result  = {drops_next, packets_next, bytes_next};
    assign arrival = operand;


    // Report the class occupancy. The class leaves decoded from a register of its own, so
    // that the occupancy adders do not wait for a decode.
    reg [7:0] e4_class_select;

    always @(posedge clk) begin
        e4_class_select <= 8'd1 << e3_queue[2:0];
    end

    assign admit_valid  = e4_count_add;
    assign admit_select = e4_class_select;
    assign admit_length = e4_length_add;

endmodule
