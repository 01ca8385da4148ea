// Asynchronous FIFO, 16 entries

module aqm_async_fifo #(
    parameter WIDTH = 32
) (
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

    reg  [WIDTH-1:0] storage [0:15];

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

    always @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= 5'd0;
            write_gray   <= 5'd0;
        end else if (write_push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ {1'b0, write_binary_next[4:1]};
        end
    end

    always @(posedge write_clk) begin
        if (write_push) begin
            storage[write_binary[3:0]] <= write_data;
        end
    end

    // Read side
    assign read_empty       = (read_gray == write_gray_synced);
    assign read_valid       = read_run & ~read_empty;
    assign read_pop         = read_valid & read_ready;
    assign read_binary_next = read_binary + 5'd1;
    assign read_data        = storage[read_binary[3:0]];

    always @(posedge read_clk) begin
        if (read_clear) begin
            read_binary <= 5'd0;
            read_gray   <= 5'd0;
        end else if (read_pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
        end
    end

endmodule
