// Configuration engine

module aqm_cfg_engine #(
    parameter QUEUES = 512
) (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        power_up,
    input  wire        mgmt_down,
    input  wire        scan_en,

    input  wire        request_valid,
    output reg         request_ready,
    input  wire [31:0] request_data,
    output reg         response_valid,
    input  wire        response_ready,
    output reg  [31:0] response_data,

    output reg  [7:0]  cfg_req_valid,
    output reg         cfg_req_top,
    output reg         cfg_req_write,
    output reg  [15:0] cfg_req_addr,
    output reg  [31:0] cfg_req_wdata,
    input  wire [7:0]  cfg_rsp_valid,
    input  wire [63:0] cfg_rsp_data,
    input  wire [31:0] top_rdata
);

    localparam ID_VALUE = 32'h41514D01;

    localparam IDLE       = 4'd0;
    localparam HEADER     = 4'd1;
    localparam DISCARD    = 4'd2;
    localparam READ_SEND  = 4'd3;
    localparam READ_TOP   = 4'd4;
    localparam READ_SLICE = 4'd5;
    localparam READ_PUSH  = 4'd6;
    localparam WRITE_WORD = 4'd7;
    localparam WRITE_WAIT = 4'd8;
    localparam STATUS     = 4'd9;

    reg  [3:0]  state;
    reg  [3:0]  opcode;
    reg  [3:0]  target;
    reg  [7:0]  count;
    reg  [15:0] address;
    reg         malformed;
    reg         to_top;
    reg  [7:0]  remaining;
    reg  [31:0] word;
    reg  [31:0] malformed_count;
    reg  [31:0] local_rdata;
    reg  [2:0]  top_wait;
    reg         malformed_bump;

    reg  [7:0]  rsp_valid;
    reg  [63:0] rsp_data;
    reg  [7:0]  busy;
    reg  [15:0] byte_count;
    reg  [31:0] slice_word;
    reg  [7:0]  target_mask;
    wire        target_free;
    wire        target_byte_valid;
    wire [7:0]  target_byte;
    reg  [7:0]  send_mask;
    reg         send_top;
    reg         send_write;

    wire [3:0]  head_opcode;
    wire [3:0]  head_target;
    wire [7:0]  head_count;
    wire        head_read;
    wire        head_write;
    wire        head_malformed;

    integer i;

    // Decode the header at the FIFO head
    assign head_opcode    = request_data[31:28];
    assign head_target    = request_data[27:24];
    assign head_count     = request_data[23:16];
    assign head_read      = (head_opcode == 4'd1);
    assign head_write     = (head_opcode == 4'd2);
    assign head_malformed = ~(head_read | head_write)
                          | (head_target >= 4'd9 && head_target <= 4'd14)
                          | (head_read && head_target == 4'd15)
                          | (head_count == 8'd0)
                          | (head_count > 8'd16);

    assign target_free = ((busy & target_mask) == 8'h00);

    // Handshakes with the FIFOs
    always @(*) begin
        request_ready  = 1'b0;
        response_valid = 1'b0;
        response_data  = word;
        case (state)
            IDLE: begin
                request_ready = 1'b1;
            end
            HEADER: begin
                response_valid = 1'b1;
                response_data  = {opcode, target, (opcode == 4'd1 && !malformed) ? count : 8'd0, address};
            end
            DISCARD: begin
                request_ready = 1'b1;
            end
            READ_PUSH: begin
                response_valid = 1'b1;
            end
            WRITE_WORD: begin
                request_ready = target_free;
            end
            STATUS: begin
                response_valid = 1'b1;
                response_data  = {31'd0, malformed};
            end
            default: begin
            end
        endcase
    end

    // Choose accesses to send. Top registers share the slice request bus
    // to keep the spine narrow.
    always @(*) begin
        send_mask  = 8'h00;
        send_top   = 1'b0;
        send_write = 1'b0;
        if (!mgmt_down && target_free) begin
            if (state == READ_SEND) begin
                send_mask = target_mask;
                send_top  = to_top;
            end else if (state == WRITE_WORD && request_valid) begin
                send_mask  = target_mask;
                send_top   = to_top;
                send_write = 1'b1;
            end
        end
    end

    // Step through the packet
    always @(posedge core_clk) begin
        if (core_reset || mgmt_down) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (request_valid) begin
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (response_ready) begin
                        if (malformed) begin
                            state <= (opcode == 4'd2 && count != 8'd0) ? DISCARD : STATUS;
                        end else if (opcode == 4'd1) begin
                            state <= READ_SEND;
                        end else begin
                            state <= WRITE_WORD;
                        end
                    end
                end
                DISCARD: begin
                    if (request_valid && remaining == 8'd1) begin
                        state <= STATUS;
                    end
                end
                READ_SEND: begin
                    top_wait <= 3'd0;
                    if (to_top) begin
                        state <= READ_TOP;
                    end else if (target_free) begin
                        state <= READ_SLICE;
                    end
                end
                READ_TOP: begin
                    top_wait <= top_wait + 3'd1;
                    if (top_wait == 3'd4) begin
                        state <= READ_PUSH;
                    end
                end
                READ_SLICE: begin
                    if (target_free) begin
                        state <= READ_PUSH;
                    end
                end
                READ_PUSH: begin
                    if (response_ready) begin
                        state <= (remaining == 8'd1) ? STATUS : READ_SEND;
                    end
                end
                WRITE_WORD: begin
                    if (request_valid && target_free && remaining == 8'd1) begin
                        state <= WRITE_WAIT;
                    end
                end
                WRITE_WAIT: begin
                    if (target_free) begin
                        state <= STATUS;
                    end
                end
                STATUS: begin
                    if (response_ready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Load the packet registers, each bank through a gate of its own. The gates also
    // open in reset, which loads values that no state reads before the next packet
    // loads them again.
    wire running        = ~core_reset & ~mgmt_down;
    wire header_load    = running & (state == IDLE) & request_valid;
    wire header_step    = running & (state == HEADER);
    wire discard_step   = running & (state == DISCARD) & request_valid;
    wire read_step      = running & (state == READ_PUSH) & response_ready;
    wire write_step     = running & (state == WRITE_WORD) & request_valid & target_free;
    wire address_load   = header_load | read_step | write_step;
    wire remaining_load = header_step | discard_step | read_step | write_step;
    wire word_load      = running & (((state == READ_TOP) & (top_wait == 3'd4)) | ((state == READ_SLICE) & target_free));

    wire header_clk;
    wire address_clk;
    wire remaining_clk;
    wire word_clk;

    aqm_clock_gate u_gate_header (
        .clk         (core_clk),
        .rst         (core_reset),
        .enable      (header_load),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    aqm_clock_gate u_gate_address (
        .clk         (core_clk),
        .rst         (core_reset),
        .enable      (address_load),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    aqm_clock_gate u_gate_remaining (
        .clk         (core_clk),
        .rst         (core_reset),
        .enable      (remaining_load),
        .test_enable (scan_en),
        .gated_clk   (remaining_clk)
    );

    aqm_clock_gate u_gate_word (
        .clk         (core_clk),
        .rst         (core_reset),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge header_clk) begin
        opcode    <= head_opcode;
        target    <= head_target;
        count     <= head_count;
        malformed <= head_malformed;
        to_top    <= (head_target == 4'd8);
        if (head_target == 4'd15) begin
            target_mask <= 8'hFF;
        end else if (head_target[3]) begin
            target_mask <= 8'h00;
        end else begin
            target_mask <= 8'h01 << head_target[2:0];
        end
    end

    always @(posedge address_clk) begin
        address <= (state == IDLE) ? request_data[15:0] : address + 16'd1;
    end

    always @(posedge remaining_clk) begin
        remaining <= (state == HEADER) ? count : remaining - 8'd1;
    end

    always @(posedge word_clk) begin
        word <= (state == READ_TOP) ? (top_rdata | local_rdata) : slice_word;
    end

    // Read the engine's own registers
    always @(posedge core_clk) begin
        case (cfg_req_addr)
            16'h0000: local_rdata <= ID_VALUE;
            16'h0003: local_rdata <= QUEUES;
            16'h0004: local_rdata <= malformed_count;
            default:  local_rdata <= 32'd0;
        endcase
    end

    // Count malformed packets. The count survives a reset of either
    // domain alone and clears at power-up.
    always @(posedge core_clk) begin
        malformed_bump <= ~core_reset & ~mgmt_down & (state == HEADER) & malformed & response_ready;
    end

    // Gate with power_up, the count's own reset. With core_reset the gate would open
    // in a core reset and the count would step.
    wire malformed_clear = cfg_req_top & cfg_req_write & (cfg_req_addr == 16'h0004);
    wire malformed_clk;

    aqm_clock_gate u_gate_malformed_count (
        .clk         (core_clk),
        .rst         (power_up),
        .enable      (malformed_clear | malformed_bump),
        .test_enable (scan_en),
        .gated_clk   (malformed_clk)
    );

    always @(posedge malformed_clk) begin
        if (power_up || malformed_clear) begin
            malformed_count <= 32'd0;
        end else begin
            malformed_count <= malformed_count + 32'd1;
        end
    end

    // Send register accesses
    always @(posedge core_clk) begin
        if (core_reset) begin
            cfg_req_valid <= 8'h00;
            cfg_req_top   <= 1'b0;
        end else begin
            cfg_req_valid <= send_mask;
            cfg_req_top   <= send_top;
        end
    end

    // The gate also opens in reset, which loads a request that goes out with no valid
    // and is read by the top's registers only after the next access.
    wire request_clk;

    aqm_clock_gate u_gate_request (
        .clk         (core_clk),
        .rst         (core_reset),
        .enable      (send_top || send_mask != 8'h00),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        cfg_req_write <= send_write;
        cfg_req_addr  <= address;
        cfg_req_wdata <= request_data;
    end

    // Register the responses after their run along the spine
    always @(posedge core_clk) begin
        if (core_reset) begin
            rsp_valid <= 8'h00;
        end else begin
            rsp_valid <= cfg_rsp_valid;
        end
        rsp_data <= cfg_rsp_data;
    end

    // Track outstanding slice accesses. A response arriving after a
    // management reset still clears its flag and is then ignored.
    always @(posedge core_clk) begin
        if (core_reset) begin
            busy       <= 8'h00;
            byte_count <= 16'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (send_mask[i]) begin
                    busy[i] <= 1'b1;
                end
                if (rsp_valid[i]) begin
                    byte_count[2*i +: 2] <= byte_count[2*i +: 2] + 2'd1;
                    if (byte_count[2*i +: 2] == 2'd3) begin
                        busy[i] <= 1'b0;
                    end
                end
            end
        end
    end

    // Collect the bytes of the addressed slice
    assign target_byte_valid = rsp_valid[target[2:0]];
    assign target_byte       = rsp_data[8*target[2:0] +: 8];

    // The gate also opens in reset, and a read then waits for all four bytes of its
    // own response before it takes the word.
    wire slice_word_clk;

    aqm_clock_gate u_gate_slice_word (
        .clk         (core_clk),
        .rst         (core_reset),
        .enable      (target_byte_valid),
        .test_enable (scan_en),
        .gated_clk   (slice_word_clk)
    );

    always @(posedge slice_word_clk) begin
        slice_word <= {target_byte, slice_word[31:8]};
    end

endmodule
