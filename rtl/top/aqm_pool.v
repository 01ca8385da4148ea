// Pool accounting

module aqm_pool (
    input  wire         core_clk,
    input  wire         core_reset,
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

    reg  [30:0] class_limit [0:7];
    reg  [15:0] class_term  [0:7];
    reg  [30:0] total_limit;
    reg  [15:0] total_term;
    reg  [30:0] class_sum   [0:7];
    reg  [7:0]  class_over;

    reg  [115:0] column_sum_local;
    reg  [29:0]  west_sum;
    reg  [29:0]  east_sum;
    reg  [30:0]  slice_total;
    reg  [2:0]   sum_class;

    reg  [31:0] pair_total [0:3];
    reg  [32:0] quad_total [0:1];
    reg  [33:0] total;
    reg         total_over;

    wire [16:0] term_sum;
    wire [15:0] class_part;
    wire [15:0] total_part;
    wire        pool_address;

    integer c;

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
    always @(posedge core_clk) begin
        if (core_reset) begin
            class_over <= 8'h00;
            for (c = 0; c < 8; c = c + 1) begin
                class_sum[c] <= 31'd0;
            end
        end else begin
            class_sum[sum_class]  <= slice_total;
            class_over[sum_class] <= (slice_total > class_limit[sum_class]);
        end
    end

    // Add the class sums and compare the total with its limit
    always @(posedge core_clk) begin
        if (core_reset) begin
            total_over <= 1'b0;
        end else begin
            total_over <= (total > {3'd0, total_limit});
        end
        for (c = 0; c < 4; c = c + 1) begin
            pair_total[c] <= {1'b0, class_sum[2*c]} + {1'b0, class_sum[2*c+1]};
        end
        quad_total[0] <= {1'b0, pair_total[0]} + {1'b0, pair_total[1]};
        quad_total[1] <= {1'b0, pair_total[2]} + {1'b0, pair_total[3]};
        total         <= {1'b0, quad_total[0]} + {1'b0, quad_total[1]};
    end

    // Broadcast one class term each cycle
    assign class_part  = class_over[time_class] ? class_term[time_class] : 16'd0;
    assign total_part  = total_over ? total_term : 16'd0;
    assign term_sum    = {1'b0, class_part} + {1'b0, total_part};

    always @(posedge core_clk) begin
        if (core_reset) begin
            term_class <= 3'd0;
            term_value <= 16'd0;
        end else begin
            term_class <= time_class;
            term_value <= term_sum[16] ? 16'hFFFF : term_sum[15:0];
        end
    end

    // Write the pool registers
    always @(posedge core_clk) begin
        if (core_reset) begin
            total_limit <= LIMIT_DEFAULT;
            total_term  <= 16'd0;
            for (c = 0; c < 8; c = c + 1) begin
                class_limit[c] <= LIMIT_DEFAULT;
                class_term[c]  <= 16'd0;
            end
        end else if (reg_write && pool_address) begin
            case (reg_addr[5:3])
                3'd2: class_limit[reg_addr[2:0]] <= reg_wdata[30:0];
                3'd3: class_term[reg_addr[2:0]]  <= reg_wdata[15:0];
                3'd4: begin
                    if (reg_addr[2:0] == 3'd0) begin
                        total_limit <= reg_wdata[30:0];
                    end
                    if (reg_addr[2:0] == 3'd1) begin
                        total_term <= reg_wdata[15:0];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Read the pool registers
    assign pool_address = (reg_addr[15:6] == 10'd0);

    always @(posedge core_clk) begin
        reg_rdata <= 32'd0;
        if (pool_address) begin
            case (reg_addr[5:3])
                3'd2: reg_rdata <= {1'b0, class_limit[reg_addr[2:0]]};
                3'd3: reg_rdata <= {16'd0, class_term[reg_addr[2:0]]};
                3'd4: begin
                    if (reg_addr[2:0] == 3'd0) begin
                        reg_rdata <= {1'b0, total_limit};
                    end
                    if (reg_addr[2:0] == 3'd1) begin
                        reg_rdata <= {16'd0, total_term};
                    end
                end
                3'd5: reg_rdata <= {1'b0, class_sum[reg_addr[2:0]]};
                default: begin
                end
            endcase
        end
    end

endmodule
