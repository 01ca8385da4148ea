// Spine stage at the center

module aqm_spine_mid (
    input  wire        core_clk,

    input  wire [3:0]  req_valid,
    input  wire        req_top,
    input  wire        req_write,
    input  wire [15:0] req_addr,
    input  wire [31:0] req_wdata,
    output reg  [3:0]  east_req_valid,
    output reg         center_req_top,
    output reg         east_req_write,
    output reg  [15:0] east_req_addr,
    output reg  [31:0] east_req_wdata,

    input  wire [3:0]  east_rsp_valid,
    input  wire [31:0] east_rsp_data,
    output reg  [3:0]  rsp_valid,
    output reg  [31:0] rsp_data
);

    // Register requests for the east columns and the center
    always @(posedge core_clk) begin
        east_req_valid <= req_valid;
        center_req_top <= req_top;
        east_req_write <= req_write;
        east_req_addr  <= req_addr;
        east_req_wdata <= req_wdata;
    end

    // Register responses heading west
    always @(posedge core_clk) begin
        rsp_valid <= east_rsp_valid;
        rsp_data  <= east_rsp_data;
    end

endmodule
