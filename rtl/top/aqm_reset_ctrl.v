// Reset control

module aqm_reset_ctrl (
    input  wire core_clk,
    input  wire core_rst_n,
    input  wire mgmt_clk,
    input  wire mgmt_rst_n,

    output wire core_reset,
    output wire core_fifo_clear,
    output wire mgmt_down,
    output wire power_up,
    output reg  epoch,

    output wire mgmt_reset,
    output wire mgmt_fifo_clear,
    output wire core_down
);

    // State bit 1 is the request level seen by the other domain, so it
    // leaves a flop with no logic in between.
    localparam RUN     = 2'b00;
    localparam ENTER   = 2'b01;
    localparam REQUEST = 2'b10;
    localparam HOLD    = 2'b11;

    wire       core_pin_n;
    wire       core_ack;
    wire       mgmt_request;
    reg  [1:0] core_state;
    reg  [2:0] core_hold_count;
    reg        mgmt_ack_out;

    wire       mgmt_pin_n;
    wire       mgmt_ack;
    wire       core_request;
    reg  [1:0] mgmt_state;
    reg  [1:0] mgmt_hold_count;
    reg        core_ack_out;

    // Synchronize pins and handshake levels
    aqm_sync u_core_pin (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_pin_n)
    );

    aqm_sync u_core_ack (
        .clk (core_clk),
        .d   (core_ack_out),
        .q   (core_ack)
    );

    aqm_sync u_mgmt_request (
        .clk (core_clk),
        .d   (mgmt_state[1]),
        .q   (mgmt_request)
    );

    aqm_sync u_mgmt_pin (
        .clk (mgmt_clk),
        .d   (mgmt_rst_n),
        .q   (mgmt_pin_n)
    );

    aqm_sync u_mgmt_ack (
        .clk (mgmt_clk),
        .d   (mgmt_ack_out),
        .q   (mgmt_ack)
    );

    aqm_sync u_core_request (
        .clk (mgmt_clk),
        .d   (core_state[1]),
        .q   (core_request)
    );

    // Sequence the core reset
    always @(posedge core_clk) begin
        case (core_state)
            RUN: begin
                if (!core_pin_n) begin
                    core_state <= ENTER;
                end
            end
            ENTER: begin
                if (!core_ack) begin
                    core_state <= REQUEST;
                end
            end
            REQUEST: begin
                core_hold_count <= 3'd0;
                if (core_ack) begin
                    core_state <= HOLD;
                end
            end
            // Hold the cleared pointers for eight cycles before the request
            // drops, so the other side's synchronizers settle on them first.
            HOLD: begin
                if (core_hold_count != 3'd7) begin
                    core_hold_count <= core_hold_count + 3'd1;
                end else if (core_pin_n) begin
                    core_state <= RUN;
                end
            end
            default: begin
                core_state <= ENTER;
            end
        endcase
    end

    // Acknowledge the management request
    always @(posedge core_clk) begin
        mgmt_ack_out <= mgmt_request;
    end

    assign core_reset      = (core_state != RUN);
    assign mgmt_down       = mgmt_request | mgmt_ack_out;
    assign core_fifo_clear = (core_state == HOLD) | mgmt_request;
    assign power_up        = core_reset & mgmt_down;

    // Invert the epoch on each core reset, clear it when both are in reset
    always @(posedge core_clk) begin
        if (core_state == RUN && !core_pin_n) begin
            epoch <= ~epoch;
        end else if (power_up) begin
            epoch <= 1'b0;
        end
    end

    // Sequence the management reset
    always @(posedge mgmt_clk) begin
        case (mgmt_state)
            RUN: begin
                if (!mgmt_pin_n) begin
                    mgmt_state <= ENTER;
                end
            end
            ENTER: begin
                if (!mgmt_ack) begin
                    mgmt_state <= REQUEST;
                end
            end
            REQUEST: begin
                mgmt_hold_count <= 2'd0;
                if (mgmt_ack) begin
                    mgmt_state <= HOLD;
                end
            end
            // Stretch the reset to at least four management cycles
            HOLD: begin
                if (mgmt_hold_count != 2'd3) begin
                    mgmt_hold_count <= mgmt_hold_count + 2'd1;
                end else if (mgmt_pin_n) begin
                    mgmt_state <= RUN;
                end
            end
            default: begin
                mgmt_state <= ENTER;
            end
        endcase
    end

    // Acknowledge the core request
    always @(posedge mgmt_clk) begin
        core_ack_out <= core_request;
    end

    assign mgmt_reset      = (mgmt_state != RUN);
    assign core_down       = core_request | core_ack_out;
    assign mgmt_fifo_clear = (mgmt_state == HOLD) | core_request;

endmodule
