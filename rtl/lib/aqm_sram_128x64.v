// SRAM wrapper, 128 x 64, one read and one write port

module aqm_sram_128x64 (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        rd_en,
    input  wire [6:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [6:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire [63:0] wr_mask
);

    wire rd_clk;
    wire wr_clk;

    // gate each port clock by its enable
    aqm_clock_gate u_rd_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (rd_en),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
    );

    aqm_clock_gate u_wr_gate (
        .clk         (clk),
        .rst         (rst),
        .enable      (wr_en),
        .test_enable (scan_en),
        .gated_clk   (wr_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (rd_clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (rd_data),
        .wclk      (wr_clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  (wr_mask)
    );

endmodule
