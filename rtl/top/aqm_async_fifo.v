// Asynchronous FIFO, 16 entries

module aqm_async_fifo #(
    parameter WIDTH = 32
) (
    input  wire             scan_en,

    input  wire             write_clk,
    input  wire             write_clear,
    input  wire             write_run,
    input  wire             write_valid,
    output wire             write_ready,
    input  wire [WIDTH-1:0] write_data,

    input  wire             read_clk,
    input  wire             read_clear,
    input  wire             read_run,
    output wire             read_valid,
    input  wire             read_ready,
    output wire [WIDTH-1:0] read_data
);

    reg  [16*WIDTH-1:0] storage;

    reg  [4:0] write_binary;
    reg  [4:0] write_gray;
    wire [4:0] write_gray_synced;
    wire [4:0] write_binary_next;
    wire       write_full;
    wire       write_push;

    reg  [4:0] read_binary;
    reg  [4:0] read_gray;
    wire [4:0] read_gray_synced;
    wire [4:0] read_binary_next;
    wire       read_empty;
    wire       read_pop;

    // Pass each Gray pointer to the other side. A clear jumps several bits
    // at once, which is safe because the reset handshake freezes the other
    // side before either pointer is cleared.
    aqm_sync #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk (write_clk),
        .d   (read_gray),
        .q   (read_gray_synced)
    );

    aqm_sync #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk (read_clk),
        .d   (write_gray),
        .q   (write_gray_synced)
    );

    // Write side
    assign write_full        = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});
    assign write_ready       = write_run & ~write_full;
    assign write_push        = write_valid & write_ready;
    assign write_binary_next = write_binary + 5'd1;

    wire write_pointer_clk;

    aqm_clock_gate u_gate_write_pointer (
        .clk         (write_clk),
        .rst         (write_clear),
        .enable      (write_push),
        .test_enable (scan_en),
        .gated_clk   (write_pointer_clk)
    );

    always @(posedge write_pointer_clk) begin
        if (write_clear) begin
            write_binary <= 5'd0;
            write_gray   <= 5'd0;
        end else begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ {1'b0, write_binary_next[4:1]};
        end
    end

    // Write each entry through a gate of its own. A clear also opens every gate and
    // loads the entries, which is harmless because both sides clear their pointers
    // under the reset handshake, so no entry is read before it is written again.
    genvar e;

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            wire entry_clk;

            aqm_clock_gate u_gate_entry (
                .clk         (write_clk),
                .rst         (write_clear),
                .enable      (write_push && write_binary[3:0] == e),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                storage[e*WIDTH +: WIDTH] <= write_data;
            end
        end
    endgenerate

    // Read side
    assign read_empty       = (read_gray == write_gray_synced);
    assign read_valid       = read_run & ~read_empty;
    assign read_pop         = read_valid & read_ready;
    assign read_binary_next = read_binary + 5'd1;
    assign read_data        = storage[read_binary[3:0]*WIDTH +: WIDTH];

    wire read_pointer_clk;

    aqm_clock_gate u_gate_read_pointer (
        .clk         (read_clk),
        .rst         (read_clear),
        .enable      (read_pop),
        .test_enable (scan_en),
        .gated_clk   (read_pointer_clk)
    );

    always @(posedge read_pointer_clk) begin
        if (read_clear) begin
            read_binary <= 5'd0;
            read_gray   <= 5'd0;
        end else begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
        end
    end

endmodule
