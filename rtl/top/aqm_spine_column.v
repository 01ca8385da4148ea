// Spine stage for one column of slices

module aqm_spine_column (
    input  wire        core_clk,

    input  wire        slice_reset,
    input  wire [23:0] time_value,
    input  wire        tick,
    input  wire        epoch,
    input  wire [2:0]  term_class,
    input  wire [15:0] term_value,
    input  wire [1:0]  req_valid,
    input  wire        req_write,
    input  wire [15:0] req_addr,
    input  wire [31:0] req_wdata,

    output reg         slice_rst_n,
    output reg  [23:0] slice_time,
    output reg         slice_tick,
    output reg         slice_epoch,
    output reg  [2:0]  slice_term_class,
    output reg  [15:0] slice_term_value,
    output reg  [1:0]  slice_req_valid,
    output reg         slice_req_write,
    output reg  [15:0] slice_req_addr,
    output reg  [31:0] slice_req_wdata,

    input  wire [1:0]  slice_rsp_valid,
    input  wire [15:0] slice_rsp_data,
    input  wire [55:0] slice_occ,

    output reg  [1:0]  rsp_valid,
    output reg  [15:0] rsp_data,
    output reg  [28:0] occ_sum
);

    reg [27:0] occ_south;
    reg [27:0] occ_north;

    // Register the broadcast towards the slices
    always @(posedge core_clk) begin
        slice_rst_n      <= ~slice_reset;
        slice_time       <= time_value;
        slice_tick       <= tick;
        slice_epoch      <= epoch;
        slice_term_class <= term_class;
        slice_term_value <= term_value;
        slice_req_valid  <= req_valid;
        slice_req_write  <= req_write;
        slice_req_addr   <= req_addr;
        slice_req_wdata  <= req_wdata;
    end

    // Register what the slices return
    always @(posedge core_clk) begin
        rsp_valid <= slice_rsp_valid;
        rsp_data  <= slice_rsp_data;
        occ_south <= slice_occ[27:0];
        occ_north <= slice_occ[55:28];
    end

    // Add the column's two occupancies
    always @(posedge core_clk) begin
        occ_sum <= {1'b0, occ_south} + {1'b0, occ_north};
    end

endmodule
