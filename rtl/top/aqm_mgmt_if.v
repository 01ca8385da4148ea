// Management interface

module aqm_mgmt_if (
    input  wire        mgmt_clk,
    input  wire        mgmt_reset,
    input  wire        mgmt_fifo_clear,
    input  wire        core_down,
    input  wire        scan_en,

    input  wire        mgmt_in_valid,
    output wire        mgmt_in_ready,
    input  wire [31:0] mgmt_in_data,
    output wire        mgmt_out_valid,
    input  wire        mgmt_out_ready,
    output wire [31:0] mgmt_out_data,

    input  wire        core_clk,
    input  wire        core_fifo_clear,
    input  wire        core_fifo_run,
    output wire        request_valid,
    input  wire        request_ready,
    output wire [31:0] request_data,
    input  wire        response_valid,
    output wire        response_ready,
    input  wire [31:0] response_data
);

    localparam OUT_HEADER = 2'd0;
    localparam OUT_DATA   = 2'd1;
    localparam OUT_STATUS = 2'd2;

    localparam STATUS_RESET = 8'h02;

    wire        mgmt_fifo_run;
    reg         core_down_seen;
    wire        core_down_rise;

    reg  [7:0]  in_remaining;
    reg         in_cut;
    wire        in_header;
    wire        in_accept;
    wire        in_header_accept;
    wire        in_data_accept;
    wire        inbound_valid;
    wire        inbound_ready;

    wire [191:0] pending;
    reg  [2:0]  pending_write;
    reg  [2:0]  pending_read;
    reg  [3:0]  pending_count;
    wire [3:0]  pending_count_next;
    wire        pending_full;
    wire        pending_push;
    wire        pending_pop;
    wire [23:0] pending_head;

    wire        outbound_valid;
    wire        outbound_pop;
    wire [31:0] outbound_data;

    reg  [1:0]  out_state;
    reg  [7:0]  out_remaining;
    reg         out_cut;
    reg  [3:0]  drain_count;
    wire        drain_active;
    wire        drain_wait;
    reg         out_valid;
    reg  [31:0] out_data;
    wire        out_advance;
    wire        out_load;
    reg         next_valid;
    reg  [31:0] next_data;
    reg         next_from_fifo;
    reg         next_from_pending;

    assign mgmt_fifo_run = ~mgmt_reset & ~core_down;

    // Track core reset entry
    always @(posedge mgmt_clk) begin
        core_down_seen <= core_down;
    end

    assign core_down_rise = core_down & ~core_down_seen;

    // Inbound framing
    assign in_header = (in_remaining == 8'd0);

    assign mgmt_in_ready = ~mgmt_reset & (in_header ? (inbound_ready & ~pending_full)
                                                    : (in_cut | inbound_ready));

    assign in_accept        = mgmt_in_valid & mgmt_in_ready;
    assign in_header_accept = in_accept & in_header;
    assign in_data_accept   = in_accept & ~in_header;
    assign inbound_valid    = mgmt_in_valid & ~mgmt_reset & (in_header ? ~pending_full : ~in_cut);

    wire in_remaining_clk;

    aqm_clock_gate u_gate_in_remaining (
        .clk         (mgmt_clk),
        .rst         (mgmt_reset),
        .enable      (in_accept),
        .test_enable (scan_en),
        .gated_clk   (in_remaining_clk)
    );

    always @(posedge in_remaining_clk) begin
        if (mgmt_reset) begin
            in_remaining <= 8'd0;
        end else if (in_header) begin
            in_remaining <= (mgmt_in_data[31:28] == 4'd2) ? mgmt_in_data[23:16] : 8'd0;
        end else begin
            in_remaining <= in_remaining - 8'd1;
        end
    end

    // Swallow the tail of a packet cut by a core reset
    always @(posedge mgmt_clk) begin
        if (mgmt_reset) begin
            in_cut <= 1'b0;
        end else if (core_down_rise && !in_header && !(in_data_accept && in_remaining == 8'd1)) begin
            in_cut <= 1'b1;
        end else if (in_data_accept && in_remaining == 8'd1) begin
            in_cut <= 1'b0;
        end
    end

    aqm_async_fifo #(
        .WIDTH (32)
    ) u_inbound (
        .scan_en     (scan_en),
        .write_clk   (mgmt_clk),
        .write_clear (mgmt_fifo_clear),
        .write_run   (mgmt_fifo_run),
        .write_valid (inbound_valid),
        .write_ready (inbound_ready),
        .write_data  (mgmt_in_data),
        .read_clk    (core_clk),
        .read_clear  (core_fifo_clear),
        .read_run    (core_fifo_run),
        .read_valid  (request_valid),
        .read_ready  (request_ready),
        .read_data   (request_data)
    );

    // Queue the headers of unanswered requests
    assign pending_full       = pending_count[3];
    assign pending_push       = in_header_accept;
    assign pending_head       = pending[pending_read*24 +: 24];
    assign pending_count_next = pending_count + {3'd0, pending_push} - {3'd0, pending_pop};

    // Write each header through a gate of its own. A reset also opens every gate and
    // loads the entries, which is harmless because the pointers and the drain count
    // restart at zero, so no entry is read before it is written again.
    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_pending
            wire        pending_clk;
            reg  [23:0] header;

            aqm_clock_gate u_gate_pending (
                .clk         (mgmt_clk),
                .rst         (mgmt_reset),
                .enable      (pending_push && pending_write == e),
                .test_enable (scan_en),
                .gated_clk   (pending_clk)
            );

            always @(posedge pending_clk) begin
                header <= {mgmt_in_data[31:24], mgmt_in_data[15:0]};
            end

            assign pending[e*24 +: 24] = header;
        end
    endgenerate

    always @(posedge mgmt_clk) begin
        if (mgmt_reset) begin
            pending_write <= 3'd0;
            pending_read  <= 3'd0;
            pending_count <= 4'd0;
        end else begin
            if (pending_push) begin
                pending_write <= pending_write + 3'd1;
            end
            if (pending_pop) begin
                pending_read <= pending_read + 3'd1;
            end
            pending_count <= pending_count_next;
        end
    end

    aqm_async_fifo #(
        .WIDTH (32)
    ) u_outbound (
        .scan_en     (scan_en),
        .write_clk   (core_clk),
        .write_clear (core_fifo_clear),
        .write_run   (core_fifo_run),
        .write_valid (response_valid),
        .write_ready (response_ready),
        .write_data  (response_data),
        .read_clk    (mgmt_clk),
        .read_clear  (mgmt_fifo_clear),
        .read_run    (mgmt_fifo_run),
        .read_valid  (outbound_valid),
        .read_ready  (outbound_pop),
        .read_data   (outbound_data)
    );

    // Choose the next response word. Requests left unanswered by a core
    // reset are drained first, and the last of them waits until its own
    // tail has been swallowed.
    assign drain_active = (drain_count != 4'd0);
    assign drain_wait   = (drain_count == 4'd1) & in_cut;

    always @(*) begin
        next_valid        = 1'b0;
        next_data         = 32'd0;
        next_from_fifo    = 1'b0;
        next_from_pending = 1'b0;
        case (out_state)
            OUT_HEADER: begin
                if (drain_active) begin
                    next_valid        = ~drain_wait;
                    next_data         = {pending_head[23:16], 8'd0, pending_head[15:0]};
                    next_from_pending = 1'b1;
                end else begin
                    next_valid        = outbound_valid;
                    next_data         = outbound_data;
                    next_from_fifo    = 1'b1;
                    next_from_pending = 1'b1;
                end
            end
            OUT_DATA: begin
                if (out_cut) begin
                    next_valid = 1'b1;
                end else begin
                    next_valid     = outbound_valid;
                    next_data      = outbound_data;
                    next_from_fifo = 1'b1;
                end
            end
            default: begin
                if (out_cut) begin
                    next_valid = 1'b1;
                    next_data  = {24'd0, STATUS_RESET};
                end else begin
                    next_valid     = outbound_valid;
                    next_data      = {24'd0, outbound_data[7:0]};
                    next_from_fifo = 1'b1;
                end
            end
        endcase
    end

    assign out_advance  = ~out_valid | mgmt_out_ready;
    assign out_load     = out_advance & next_valid & ~mgmt_reset;
    assign outbound_pop = out_load & next_from_fifo;
    assign pending_pop  = out_load & next_from_pending;

    // Outbound framing
    always @(posedge mgmt_clk) begin
        if (mgmt_reset) begin
            out_state <= OUT_HEADER;
            out_cut   <= 1'b0;
        end else begin
            if (out_load) begin
                case (out_state)
                    OUT_HEADER: begin
                        if (drain_active) begin
                            out_cut   <= 1'b1;
                            out_state <= OUT_STATUS;
                        end else begin
                            out_cut   <= 1'b0;
                            out_state <= (outbound_data[23:16] == 8'd0) ? OUT_STATUS : OUT_DATA;
                        end
                    end
                    OUT_DATA: begin
                        if (out_remaining == 8'd1) begin
                            out_state <= OUT_STATUS;
                        end
                    end
                    default: begin
                        out_cut   <= 1'b0;
                        out_state <= OUT_HEADER;
                    end
                endcase
            end

            // Complete a response cut by a core reset with zero words
            if (core_down_rise && out_state != OUT_HEADER) begin
                out_cut <= 1'b1;
            end
        end
    end

    // Count the data words of the response
    wire out_remaining_load = out_load && ((out_state == OUT_HEADER && !drain_active) || out_state == OUT_DATA);
    wire out_remaining_clk;

    aqm_clock_gate u_gate_out_remaining (
        .clk         (mgmt_clk),
        .rst         (mgmt_reset),
        .enable      (out_remaining_load),
        .test_enable (scan_en),
        .gated_clk   (out_remaining_clk)
    );

    always @(posedge out_remaining_clk) begin
        if (mgmt_reset) begin
            out_remaining <= 8'd0;
        end else if (out_state == OUT_HEADER) begin
            out_remaining <= outbound_data[23:16];
        end else begin
            out_remaining <= out_remaining - 8'd1;
        end
    end

    // Count requests to answer with the reset status
    always @(posedge mgmt_clk) begin
        if (mgmt_reset) begin
            drain_count <= 4'd0;
        end else if (core_down_rise) begin
            drain_count <= pending_count_next;
        end else if (out_load && out_state == OUT_HEADER && drain_active) begin
            drain_count <= drain_count - 4'd1;
        end
    end

    // Register the port
    always @(posedge mgmt_clk) begin
        if (mgmt_reset) begin
            out_valid <= 1'b0;
        end else if (out_advance) begin
            out_valid <= next_valid;
        end
    end

    // The gate also opens in reset. Keep the load condition here as well, because the
    // port shows this register in every cycle.
    wire out_data_clk;

    aqm_clock_gate u_gate_out_data (
        .clk         (mgmt_clk),
        .rst         (mgmt_reset),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_data_clk)
    );

    always @(posedge out_data_clk) begin
        if (out_load) begin
            out_data <= next_data;
        end
    end

    assign mgmt_out_valid = out_valid;
    assign mgmt_out_data  = out_data;

endmodule
