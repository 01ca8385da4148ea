// Pool accounting

module aqm_pool (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire [2:0]   time_class,
    input  wire [115:0] column_sum,

    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [30:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,

    output reg  [2:0]   term_class,
    output reg  [15:0]  term_value
);

    // The slice total holds what the slices presented six cycles before
    // (spine stage, column input, column adder, pool input and two adders),
    // so its class is the level-zero time minus six. The class register
    // runs one cycle behind the time, hence the offset of three.
    localparam [2:0] CLASS_OFFSET = 3'd3;

    localparam [30:0] LIMIT_DEFAULT = 31'h7FFFFFFF;

    wire [247:0] class_limit;
    wire [127:0] class_term;
    reg  [30:0]  total_limit;
    reg  [15:0]  total_term;
    wire [247:0] class_sum;
    wire [7:0]   class_over;

    reg  [115:0] column_sum_local;
    reg  [29:0]  west_sum;
    reg  [29:0]  east_sum;
    reg  [30:0]  slice_total;
    reg  [2:0]   sum_class;

    reg  [30:0] round_sum;
    reg         round_overflow;
    reg         total_over;
    wire [31:0] round_next;
    wire        round_start;

    reg  [15:0] class_part;
    reg  [2:0]  part_class;
    wire [16:0] term_sum;
    wire [15:0] total_part;
    wire        pool_address;

    genvar k;

    // Register the column sums after their run along the spine
    always @(posedge core_clk) begin
        column_sum_local <= column_sum;
    end

    // Add the four column sums
    always @(posedge core_clk) begin
        west_sum    <= {1'b0, column_sum_local[28:0]}  + {1'b0, column_sum_local[57:29]};
        east_sum    <= {1'b0, column_sum_local[86:58]} + {1'b0, column_sum_local[115:87]};
        slice_total <= {1'b0, west_sum} + {1'b0, east_sum};
        sum_class   <= time_class + CLASS_OFFSET;
    end

    // Store each class sum and compare it with its limit
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_sum
            wire        sum_clk;
            reg  [30:0] sum;
            reg         over;

            aqm_clock_gate u_gate_sum (
                .clk         (core_clk),
                .rst         (core_reset),
                .enable      (sum_class == k),
                .test_enable (scan_en),
                .gated_clk   (sum_clk)
            );

            always @(posedge sum_clk) begin
                if (core_reset) begin
                    sum  <= 31'd0;
                    over <= 1'b0;
                end else begin
                    sum  <= slice_total;
                    over <= (slice_total > class_limit[k*31 +: 31]);
                end
            end

            assign class_sum[k*31 +: 31] = sum;
            assign class_over[k]         = over;
        end
    endgenerate

    // Total the class sums on their way to the class registers, in rounds
    // from class 0 to class 7. A round's total is complete in the cycle the
    // next round starts, and equals the sum of the class registers then. No
    // adder starts at the class registers, whose gated clocks arrive late.
    assign round_next  = {1'b0, round_sum} + {1'b0, slice_total};
    assign round_start = (sum_class == 3'd0);

    always @(posedge core_clk) begin
        if (core_reset || round_start) begin
            round_sum      <= slice_total;
            round_overflow <= 1'b0;
        end else begin
            round_sum      <= round_next[30:0];
            round_overflow <= round_overflow | round_next[31];
        end
    end

    // Compare each round's total with its limit
    always @(posedge core_clk) begin
        if (core_reset) begin
            total_over <= 1'b0;
        end else if (round_start) begin
            total_over <= round_overflow || (round_sum > total_limit);
        end
    end

    // Select the class term of the time's class. Its class number is
    // registered beside it, so the term and class leave together.
    always @(posedge core_clk) begin
        class_part <= class_over[time_class] ? class_term[time_class*16 +: 16] : 16'd0;
        part_class <= time_class;
    end

    // Broadcast one class term each cycle
    assign total_part = total_over ? total_term : 16'd0;
    assign term_sum   = {1'b0, class_part} + {1'b0, total_part};

    always @(posedge core_clk) begin
        if (core_reset) begin
            term_class <= 3'd0;
            term_value <= 16'd0;
        end else begin
            term_class <= part_class;
            term_value <= term_sum[16] ? 16'hFFFF : term_sum[15:0];
        end
    end

    // Write the pool registers, each through a gate of its own
    wire pool_write = reg_write && pool_address;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_class
            wire        limit_clk;
            wire        term_clk;
            reg  [30:0] limit;
            reg  [15:0] term;

            aqm_clock_gate u_gate_limit (
                .clk         (core_clk),
                .rst         (core_reset),
                .enable      (pool_write && reg_addr[5:3] == 3'd2 && reg_addr[2:0] == k),
                .test_enable (scan_en),
                .gated_clk   (limit_clk)
            );

            aqm_clock_gate u_gate_term (
                .clk         (core_clk),
                .rst         (core_reset),
                .enable      (pool_write && reg_addr[5:3] == 3'd3 && reg_addr[2:0] == k),
                .test_enable (scan_en),
                .gated_clk   (term_clk)
            );

            always @(posedge limit_clk) begin
                limit <= core_reset ? LIMIT_DEFAULT : reg_wdata[30:0];
            end

            always @(posedge term_clk) begin
                term <= core_reset ? 16'd0 : reg_wdata[15:0];
            end

            assign class_limit[k*31 +: 31] = limit;
            assign class_term[k*16 +: 16]  = term;
        end
    endgenerate

    wire total_limit_clk;
    wire total_term_clk;

    aqm_clock_gate u_gate_total_limit (
        .clk         (core_clk),
        .rst         (core_reset),
        .enable      (pool_write && reg_addr[5:3] == 3'd4 && reg_addr[2:0] == 3'd0),
        .test_enable (scan_en),
        .gated_clk   (total_limit_clk)
    );

    aqm_clock_gate u_gate_total_term (
        .clk         (core_clk),
        .rst         (core_reset),
        .enable      (pool_write && reg_addr[5:3] == 3'd4 && reg_addr[2:0] == 3'd1),
        .test_enable (scan_en),
        .gated_clk   (total_term_clk)
    );

    always @(posedge total_limit_clk) begin
        total_limit <= core_reset ? LIMIT_DEFAULT : reg_wdata[30:0];
    end

    always @(posedge total_term_clk) begin
        total_term <= core_reset ? 16'd0 : reg_wdata[15:0];
    end

    // Read the pool registers
    assign pool_address = (reg_addr[15:6] == 10'd0);

    always @(posedge core_clk) begin
        reg_rdata <= 32'd0;
        if (pool_address) begin
            case (reg_addr[5:3])
                3'd2: reg_rdata <= {1'b0, class_limit[reg_addr[2:0]*31 +: 31]};
                3'd3: reg_rdata <= {16'd0, class_term[reg_addr[2:0]*16 +: 16]};
                3'd4: begin
                    if (reg_addr[2:0] == 3'd0) begin
                        reg_rdata <= {1'b0, total_limit};
                    end
                    if (reg_addr[2:0] == 3'd1) begin
                        reg_rdata <= {16'd0, total_term};
                    end
                end
                3'd5: reg_rdata <= {1'b0, class_sum[reg_addr[2:0]*31 +: 31]};
                default: begin
                end
            endcase
        end
    end

endmodule
