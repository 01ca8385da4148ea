// Record accumulate merge and write-back

module aqm_record_merge #(
    parameter WIDTH   = 64,
    parameter QBITS   = 10,
    parameter SOURCES = 4
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     clearing,
    input  wire [6:0]               clear_row,
    input  wire [QBITS-1:0]         s3_queue,
    input  wire [SOURCES-1:0]       s3_source,
    input  wire [SOURCES*WIDTH-1:0] read_data,
    input  wire                     s4_write,
    input  wire [QBITS-1:0]         s4_queue,
    input  wire [SOURCES-1:0]       s4_target,
    input  wire [6:0]               s4_row,
    input  wire [WIDTH-1:0]         result,
    output wire [WIDTH-1:0]         operand,
    output wire [SOURCES-1:0]       wr_en,
    output wire [6:0]               wr_addr,
    output wire [WIDTH-1:0]         wr_data
);

    reg  [WIDTH-1:0]   merged;
    reg  [WIDTH-1:0]   newest;
    reg  [WIDTH-1:0]   older;
    reg  [QBITS-1:0]   newest_queue;
    reg  [QBITS-1:0]   older_queue;
    reg                newest_valid;
    reg                older_valid;
    reg  [SOURCES-1:0] newest_target;
    reg  [6:0]         newest_row;
    reg                use_newest;

    // select the macro that was read
    reg  [WIDTH-1:0] source_word;
    integer i;

    always @(*) begin
        source_word = {WIDTH{1'b0}};
        for (i = 0; i < SOURCES; i = i + 1) begin
            source_word = source_word | ({WIDTH{s3_source[i]}} & read_data[i*WIDTH +: WIDTH]);
        end
    end

    // compare with the three results not yet in the read word
    wire match_newest = s4_write && (s4_queue == s3_queue);
    wire match_older  = newest_valid && (newest_queue == s3_queue);
    wire match_oldest = older_valid && (older_queue == s3_queue);

    // Take the results two and three updates ahead from the registers that
    // hold them now, so that the accumulate stage selects only between this
    // word and the result one update ahead.
    always @(posedge clk) begin
        use_newest <= match_newest;
        merged     <= match_older ? newest : (match_oldest ? older : source_word);
    end

    assign operand = use_newest ? newest : merged;

    // shift the forwarding registers
    always @(posedge clk) begin
        if (rst) begin
            newest_valid <= 1'b0;
            older_valid  <= 1'b0;
        end else begin
            newest_valid <= s4_write;
            older_valid  <= newest_valid;
        end
    end

    always @(posedge clk) begin
        newest        <= result;
        newest_queue  <= s4_queue;
        newest_target <= s4_target;
        newest_row    <= s4_row;
        older         <= newest;
        older_queue   <= newest_queue;
    end

    // Write back from the newest register one cycle after the update. This
    // keeps the adders out of the path to the macro pins and their hold
    // buffers, at the cost of forwarding a third result.
    assign wr_en   = clearing ? {SOURCES{1'b1}} : (newest_target & {SOURCES{newest_valid}});
    assign wr_addr = clearing ? clear_row : newest_row;
    assign wr_data = newest & {WIDTH{!clearing}};

endmodule
