// Fulnek-AQM top level

module aqm_top #(
    parameter QUEUES = 512
) (
    input  wire        core_clk,
    input  wire        mgmt_clk,
    input  wire        core_rst_n,
    input  wire        mgmt_rst_n,

    input  wire        p0_enq_valid,
    output wire        p0_enq_ready,
    input  wire [47:0] p0_enq_data,
    output wire        p0_vrd_valid,
    output wire [23:0] p0_vrd_data,
    input  wire        p0_deq_valid,
    output wire        p0_deq_ready,
    input  wire [47:0] p0_deq_data,

    input  wire        p1_enq_valid,
    output wire        p1_enq_ready,
    input  wire [47:0] p1_enq_data,
    output wire        p1_vrd_valid,
    output wire [23:0] p1_vrd_data,
    input  wire        p1_deq_valid,
    output wire        p1_deq_ready,
    input  wire [47:0] p1_deq_data,

    input  wire        p2_enq_valid,
    output wire        p2_enq_ready,
    input  wire [47:0] p2_enq_data,
    output wire        p2_vrd_valid,
    output wire [23:0] p2_vrd_data,
    input  wire        p2_deq_valid,
    output wire        p2_deq_ready,
    input  wire [47:0] p2_deq_data,

    input  wire        p3_enq_valid,
    output wire        p3_enq_ready,
    input  wire [47:0] p3_enq_data,
    output wire        p3_vrd_valid,
    output wire [23:0] p3_vrd_data,
    input  wire        p3_deq_valid,
    output wire        p3_deq_ready,
    input  wire [47:0] p3_deq_data,

    input  wire        p4_enq_valid,
    output wire        p4_enq_ready,
    input  wire [47:0] p4_enq_data,
    output wire        p4_vrd_valid,
    output wire [23:0] p4_vrd_data,
    input  wire        p4_deq_valid,
    output wire        p4_deq_ready,
    input  wire [47:0] p4_deq_data,

    input  wire        p5_enq_valid,
    output wire        p5_enq_ready,
    input  wire [47:0] p5_enq_data,
    output wire        p5_vrd_valid,
    output wire [23:0] p5_vrd_data,
    input  wire        p5_deq_valid,
    output wire        p5_deq_ready,
    input  wire [47:0] p5_deq_data,

    input  wire        p6_enq_valid,
    output wire        p6_enq_ready,
    input  wire [47:0] p6_enq_data,
    output wire        p6_vrd_valid,
    output wire [23:0] p6_vrd_data,
    input  wire        p6_deq_valid,
    output wire        p6_deq_ready,
    input  wire [47:0] p6_deq_data,

    input  wire        p7_enq_valid,
    output wire        p7_enq_ready,
    input  wire [47:0] p7_enq_data,
    output wire        p7_vrd_valid,
    output wire [23:0] p7_vrd_data,
    input  wire        p7_deq_valid,
    output wire        p7_deq_ready,
    input  wire [47:0] p7_deq_data,

    input  wire        mgmt_in_valid,
    output wire        mgmt_in_ready,
    input  wire [31:0] mgmt_in_data,
    output wire        mgmt_out_valid,
    input  wire        mgmt_out_ready,
    output wire [31:0] mgmt_out_data,

    input  wire        scan_en,
    input  wire [35:0] scan_in,
    output wire [35:0] scan_out
);

    wire         core_reset;
    wire         core_fifo_clear;
    wire         core_fifo_run;
    wire         mgmt_down;
    wire         power_up;
    wire         epoch;
    wire         mgmt_reset;
    wire         mgmt_fifo_clear;
    wire         core_down;

    wire         request_valid;
    wire         request_ready;
    wire [31:0]  request_data;
    wire         response_valid;
    wire         response_ready;
    wire [31:0]  response_data;

    wire [31:0]  pool_rdata;
    wire [31:0]  time_rdata;
    wire [31:0]  top_rdata;
    wire         center_req_top;
    wire         center_write;

    wire [7:0]   request_valid_slice;
    wire         request_top;
    wire         request_write;
    wire [15:0]  request_addr;
    wire [31:0]  request_wdata;
    wire [7:0]   response_valid_slice;
    wire [63:0]  response_data_slice;
    wire [3:0]   east_req_valid;
    wire         east_req_write;
    wire [15:0]  east_req_addr;
    wire [31:0]  east_req_wdata;
    wire [3:0]   east_rsp_valid;
    wire [31:0]  east_rsp_data;

    wire         time_slice_reset;
    wire [23:0]  time_value;
    wire         time_tick;
    wire         time_epoch;
    wire [2:0]   pool_term_class;
    wire [15:0]  pool_term_value;

    wire [3:0]   column_rst_n;
    wire [95:0]  column_time;
    wire [3:0]   column_tick;
    wire [3:0]   column_epoch;
    wire [11:0]  column_term_class;
    wire [63:0]  column_term_value;
    wire [7:0]   column_req_valid;
    wire [3:0]   column_req_write;
    wire [63:0]  column_req_addr;
    wire [127:0] column_req_wdata;
    wire [7:0]   column_rsp_valid;
    wire [63:0]  column_rsp_data;
    wire [115:0] column_occ_sum;

    wire [7:0]   slice_rsp_valid;
    wire [63:0]  slice_rsp_data;
    wire [223:0] slice_occ;

    wire         scan_unused;

    // Tie off the top's own chains, which scan insertion stitches later
    assign scan_out[35:32] = 4'b0000;
    assign scan_unused     = &scan_in[35:32];

    // Resets and epoch
    aqm_reset_ctrl u_reset_ctrl (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .mgmt_clk        (mgmt_clk),
        .mgmt_rst_n      (mgmt_rst_n),
        .core_reset      (core_reset),
        .core_fifo_clear (core_fifo_clear),
        .mgmt_down       (mgmt_down),
        .power_up        (power_up),
        .epoch           (epoch),
        .mgmt_reset      (mgmt_reset),
        .mgmt_fifo_clear (mgmt_fifo_clear),
        .core_down       (core_down)
    );

    assign core_fifo_run = ~core_reset & ~mgmt_down;

    // Management side
    aqm_mgmt_if u_mgmt_if (
        .mgmt_clk        (mgmt_clk),
        .mgmt_reset      (mgmt_reset),
        .mgmt_fifo_clear (mgmt_fifo_clear),
        .core_down       (core_down),
        .scan_en         (scan_en),
        .mgmt_in_valid   (mgmt_in_valid),
        .mgmt_in_ready   (mgmt_in_ready),
        .mgmt_in_data    (mgmt_in_data),
        .mgmt_out_valid  (mgmt_out_valid),
        .mgmt_out_ready  (mgmt_out_ready),
        .mgmt_out_data   (mgmt_out_data),
        .core_clk        (core_clk),
        .core_fifo_clear (core_fifo_clear),
        .core_fifo_run   (core_fifo_run),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_data    (request_data),
        .response_valid  (response_valid),
        .response_ready  (response_ready),
        .response_data   (response_data)
    );

    // Packet decode and register access
    aqm_cfg_engine #(
        .QUEUES (QUEUES)
    ) u_cfg_engine (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .power_up       (power_up),
        .mgmt_down      (mgmt_down),
        .scan_en        (scan_en),
        .request_valid  (request_valid),
        .request_ready  (request_ready),
        .request_data   (request_data),
        .response_valid (response_valid),
        .response_ready (response_ready),
        .response_data  (response_data),
        .cfg_req_valid  (request_valid_slice),
        .cfg_req_top    (request_top),
        .cfg_req_write  (request_write),
        .cfg_req_addr   (request_addr),
        .cfg_req_wdata  (request_wdata),
        .cfg_rsp_valid  (response_valid_slice),
        .cfg_rsp_data   (response_data_slice),
        .top_rdata      (top_rdata)
    );

    // Time base
    aqm_time_base u_time_base (
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .epoch_in     (epoch),
        .scan_en      (scan_en),
        .reg_write    (center_write),
        .reg_addr     (east_req_addr),
        .reg_wdata    (east_req_wdata[23:0]),
        .reg_rdata    (time_rdata),
        .slice_reset  (time_slice_reset),
        .time_value   (time_value),
        .tick         (time_tick),
        .epoch        (time_epoch)
    );

    // Pool
    aqm_pool u_pool (
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .time_class   (time_value[2:0]),
        .column_sum   (column_occ_sum),
        .reg_write    (center_write),
        .reg_addr     (east_req_addr),
        .reg_wdata    (east_req_wdata[30:0]),
        .reg_rdata    (pool_rdata),
        .term_class   (pool_term_class),
        .term_value   (pool_term_value)
    );

    // Mid-spine stage for the east columns and the center
    aqm_spine_mid u_spine_mid (
        .core_clk       (core_clk),
        .req_valid      ({request_valid_slice[7], request_valid_slice[6], request_valid_slice[3], request_valid_slice[2]}),
        .req_top        (request_top),
        .req_write      (request_write),
        .req_addr       (request_addr),
        .req_wdata      (request_wdata),
        .east_req_valid (east_req_valid),
        .center_req_top (center_req_top),
        .east_req_write (east_req_write),
        .east_req_addr  (east_req_addr),
        .east_req_wdata (east_req_wdata),
        .east_rsp_valid (east_rsp_valid),
        .east_rsp_data  (east_rsp_data),
        .rsp_valid      ({response_valid_slice[7], response_valid_slice[6], response_valid_slice[3], response_valid_slice[2]}),
        .rsp_data       ({response_data_slice[63:48], response_data_slice[31:16]})
    );

    // Top registers at the center take the request bus from the mid stage
    // and return one word, the OR of both units, of which the other reads 0.
    assign center_write = center_req_top & east_req_write;
    assign top_rdata    = pool_rdata | time_rdata;

    // Order the east responses as slices 2, 3, 6 and 7
    assign east_rsp_valid = {column_rsp_valid[7], column_rsp_valid[5], column_rsp_valid[6], column_rsp_valid[4]};
    assign east_rsp_data  = {column_rsp_data[63:56], column_rsp_data[47:40], column_rsp_data[55:48], column_rsp_data[39:32]};

    // West responses come straight from their columns
    assign response_valid_slice[0]     = column_rsp_valid[0];
    assign response_valid_slice[4]     = column_rsp_valid[1];
    assign response_valid_slice[1]     = column_rsp_valid[2];
    assign response_valid_slice[5]     = column_rsp_valid[3];
    assign response_data_slice[7:0]    = column_rsp_data[7:0];
    assign response_data_slice[39:32]  = column_rsp_data[15:8];
    assign response_data_slice[15:8]   = column_rsp_data[23:16];
    assign response_data_slice[47:40]  = column_rsp_data[31:24];

    // Column stages, each serving the south slice j and the north slice j + 4
    aqm_spine_column u_spine_column0 (
        .core_clk         (core_clk),
        .slice_reset      (time_slice_reset),
        .time_value       (time_value),
        .tick             (time_tick),
        .epoch            (time_epoch),
        .term_class       (pool_term_class),
        .term_value       (pool_term_value),
        .req_valid        ({request_valid_slice[4], request_valid_slice[0]}),
        .req_write        (request_write),
        .req_addr         (request_addr),
        .req_wdata        (request_wdata),
        .slice_rst_n      (column_rst_n[0]),
        .slice_time       (column_time[23:0]),
        .slice_tick       (column_tick[0]),
        .slice_epoch      (column_epoch[0]),
        .slice_term_class (column_term_class[2:0]),
        .slice_term_value (column_term_value[15:0]),
        .slice_req_valid  (column_req_valid[1:0]),
        .slice_req_write  (column_req_write[0]),
        .slice_req_addr   (column_req_addr[15:0]),
        .slice_req_wdata  (column_req_wdata[31:0]),
        .slice_rsp_valid  ({slice_rsp_valid[4], slice_rsp_valid[0]}),
        .slice_rsp_data   ({slice_rsp_data[39:32], slice_rsp_data[7:0]}),
        .slice_occ        ({slice_occ[139:112], slice_occ[27:0]}),
        .rsp_valid        (column_rsp_valid[1:0]),
        .rsp_data         (column_rsp_data[15:0]),
        .occ_sum          (column_occ_sum[28:0])
    );

    aqm_spine_column u_spine_column1 (
        .core_clk         (core_clk),
        .slice_reset      (time_slice_reset),
        .time_value       (time_value),
        .tick             (time_tick),
        .epoch            (time_epoch),
        .term_class       (pool_term_class),
        .term_value       (pool_term_value),
        .req_valid        ({request_valid_slice[5], request_valid_slice[1]}),
        .req_write        (request_write),
        .req_addr         (request_addr),
        .req_wdata        (request_wdata),
        .slice_rst_n      (column_rst_n[1]),
        .slice_time       (column_time[47:24]),
        .slice_tick       (column_tick[1]),
        .slice_epoch      (column_epoch[1]),
        .slice_term_class (column_term_class[5:3]),
        .slice_term_value (column_term_value[31:16]),
        .slice_req_valid  (column_req_valid[3:2]),
        .slice_req_write  (column_req_write[1]),
        .slice_req_addr   (column_req_addr[31:16]),
        .slice_req_wdata  (column_req_wdata[63:32]),
        .slice_rsp_valid  ({slice_rsp_valid[5], slice_rsp_valid[1]}),
        .slice_rsp_data   ({slice_rsp_data[47:40], slice_rsp_data[15:8]}),
        .slice_occ        ({slice_occ[167:140], slice_occ[55:28]}),
        .rsp_valid        (column_rsp_valid[3:2]),
        .rsp_data         (column_rsp_data[31:16]),
        .occ_sum          (column_occ_sum[57:29])
    );

    aqm_spine_column u_spine_column2 (
        .core_clk         (core_clk),
        .slice_reset      (time_slice_reset),
        .time_value       (time_value),
        .tick             (time_tick),
        .epoch            (time_epoch),
        .term_class       (pool_term_class),
        .term_value       (pool_term_value),
        .req_valid        ({east_req_valid[2], east_req_valid[0]}),
        .req_write        (east_req_write),
        .req_addr         (east_req_addr),
        .req_wdata        (east_req_wdata),
        .slice_rst_n      (column_rst_n[2]),
        .slice_time       (column_time[71:48]),
        .slice_tick       (column_tick[2]),
        .slice_epoch      (column_epoch[2]),
        .slice_term_class (column_term_class[8:6]),
        .slice_term_value (column_term_value[47:32]),
        .slice_req_valid  (column_req_valid[5:4]),
        .slice_req_write  (column_req_write[2]),
        .slice_req_addr   (column_req_addr[47:32]),
        .slice_req_wdata  (column_req_wdata[95:64]),
        .slice_rsp_valid  ({slice_rsp_valid[6], slice_rsp_valid[2]}),
        .slice_rsp_data   ({slice_rsp_data[55:48], slice_rsp_data[23:16]}),
        .slice_occ        ({slice_occ[195:168], slice_occ[83:56]}),
        .rsp_valid        (column_rsp_valid[5:4]),
        .rsp_data         (column_rsp_data[47:32]),
        .occ_sum          (column_occ_sum[86:58])
    );

    aqm_spine_column u_spine_column3 (
        .core_clk         (core_clk),
        .slice_reset      (time_slice_reset),
        .time_value       (time_value),
        .tick             (time_tick),
        .epoch            (time_epoch),
        .term_class       (pool_term_class),
        .term_value       (pool_term_value),
        .req_valid        ({east_req_valid[3], east_req_valid[1]}),
        .req_write        (east_req_write),
        .req_addr         (east_req_addr),
        .req_wdata        (east_req_wdata),
        .slice_rst_n      (column_rst_n[3]),
        .slice_time       (column_time[95:72]),
        .slice_tick       (column_tick[3]),
        .slice_epoch      (column_epoch[3]),
        .slice_term_class (column_term_class[11:9]),
        .slice_term_value (column_term_value[63:48]),
        .slice_req_valid  (column_req_valid[7:6]),
        .slice_req_write  (column_req_write[3]),
        .slice_req_addr   (column_req_addr[63:48]),
        .slice_req_wdata  (column_req_wdata[127:96]),
        .slice_rsp_valid  ({slice_rsp_valid[7], slice_rsp_valid[3]}),
        .slice_rsp_data   ({slice_rsp_data[63:56], slice_rsp_data[31:24]}),
        .slice_occ        ({slice_occ[223:196], slice_occ[111:84]}),
        .rsp_valid        (column_rsp_valid[7:6]),
        .rsp_data         (column_rsp_data[63:48]),
        .occ_sum          (column_occ_sum[115:87])
    );

    // Slices
    aqm_slice u_slice0 (
        .core_clk        (core_clk),
        .core_rst_n      (column_rst_n[0]),
        .enq_valid       (p0_enq_valid),
        .enq_ready       (p0_enq_ready),
        .enq_data        (p0_enq_data),
        .vrd_valid       (p0_vrd_valid),
        .vrd_data        (p0_vrd_data),
        .deq_valid       (p0_deq_valid),
        .deq_ready       (p0_deq_ready),
        .deq_data        (p0_deq_data),
        .cfg_req_valid   (column_req_valid[0]),
        .cfg_req_write   (column_req_write[0]),
        .cfg_req_addr    (column_req_addr[15:0]),
        .cfg_req_wdata   (column_req_wdata[31:0]),
        .cfg_rsp_valid   (slice_rsp_valid[0]),
        .cfg_rsp_data    (slice_rsp_data[7:0]),
        .pool_occ_bytes  (slice_occ[27:0]),
        .pool_term_class (column_term_class[2:0]),
        .pool_term_value (column_term_value[15:0]),
        .tb_time         (column_time[23:0]),
        .tb_tick         (column_tick[0]),
        .tb_epoch        (column_epoch[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    aqm_slice u_slice1 (
        .core_clk        (core_clk),
        .core_rst_n      (column_rst_n[1]),
        .enq_valid       (p1_enq_valid),
        .enq_ready       (p1_enq_ready),
        .enq_data        (p1_enq_data),
        .vrd_valid       (p1_vrd_valid),
        .vrd_data        (p1_vrd_data),
        .deq_valid       (p1_deq_valid),
        .deq_ready       (p1_deq_ready),
        .deq_data        (p1_deq_data),
        .cfg_req_valid   (column_req_valid[2]),
        .cfg_req_write   (column_req_write[1]),
        .cfg_req_addr    (column_req_addr[31:16]),
        .cfg_req_wdata   (column_req_wdata[63:32]),
        .cfg_rsp_valid   (slice_rsp_valid[1]),
        .cfg_rsp_data    (slice_rsp_data[15:8]),
        .pool_occ_bytes  (slice_occ[55:28]),
        .pool_term_class (column_term_class[5:3]),
        .pool_term_value (column_term_value[31:16]),
        .tb_time         (column_time[47:24]),
        .tb_tick         (column_tick[1]),
        .tb_epoch        (column_epoch[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    aqm_slice u_slice2 (
        .core_clk        (core_clk),
        .core_rst_n      (column_rst_n[2]),
        .enq_valid       (p2_enq_valid),
        .enq_ready       (p2_enq_ready),
        .enq_data        (p2_enq_data),
        .vrd_valid       (p2_vrd_valid),
        .vrd_data        (p2_vrd_data),
        .deq_valid       (p2_deq_valid),
        .deq_ready       (p2_deq_ready),
        .deq_data        (p2_deq_data),
        .cfg_req_valid   (column_req_valid[4]),
        .cfg_req_write   (column_req_write[2]),
        .cfg_req_addr    (column_req_addr[47:32]),
        .cfg_req_wdata   (column_req_wdata[95:64]),
        .cfg_rsp_valid   (slice_rsp_valid[2]),
        .cfg_rsp_data    (slice_rsp_data[23:16]),
        .pool_occ_bytes  (slice_occ[83:56]),
        .pool_term_class (column_term_class[8:6]),
        .pool_term_value (column_term_value[47:32]),
        .tb_time         (column_time[71:48]),
        .tb_tick         (column_tick[2]),
        .tb_epoch        (column_epoch[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    aqm_slice u_slice3 (
        .core_clk        (core_clk),
        .core_rst_n      (column_rst_n[3]),
        .enq_valid       (p3_enq_valid),
        .enq_ready       (p3_enq_ready),
        .enq_data        (p3_enq_data),
        .vrd_valid       (p3_vrd_valid),
        .vrd_data        (p3_vrd_data),
        .deq_valid       (p3_deq_valid),
        .deq_ready       (p3_deq_ready),
        .deq_data        (p3_deq_data),
        .cfg_req_valid   (column_req_valid[6]),
        .cfg_req_write   (column_req_write[3]),
        .cfg_req_addr    (column_req_addr[63:48]),
        .cfg_req_wdata   (column_req_wdata[127:96]),
        .cfg_rsp_valid   (slice_rsp_valid[3]),
        .cfg_rsp_data    (slice_rsp_data[31:24]),
        .pool_occ_bytes  (slice_occ[111:84]),
        .pool_term_class (column_term_class[11:9]),
        .pool_term_value (column_term_value[63:48]),
        .tb_time         (column_time[95:72]),
        .tb_tick         (column_tick[3]),
        .tb_epoch        (column_epoch[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    aqm_slice u_slice4 (
        .core_clk        (core_clk),
        .core_rst_n      (column_rst_n[0]),
        .enq_valid       (p4_enq_valid),
        .enq_ready       (p4_enq_ready),
        .enq_data        (p4_enq_data),
        .vrd_valid       (p4_vrd_valid),
        .vrd_data        (p4_vrd_data),
        .deq_valid       (p4_deq_valid),
        .deq_ready       (p4_deq_ready),
        .deq_data        (p4_deq_data),
        .cfg_req_valid   (column_req_valid[1]),
        .cfg_req_write   (column_req_write[0]),
        .cfg_req_addr    (column_req_addr[15:0]),
        .cfg_req_wdata   (column_req_wdata[31:0]),
        .cfg_rsp_valid   (slice_rsp_valid[4]),
        .cfg_rsp_data    (slice_rsp_data[39:32]),
        .pool_occ_bytes  (slice_occ[139:112]),
        .pool_term_class (column_term_class[2:0]),
        .pool_term_value (column_term_value[15:0]),
        .tb_time         (column_time[23:0]),
        .tb_tick         (column_tick[0]),
        .tb_epoch        (column_epoch[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[19:16]),
        .scan_out        (scan_out[19:16])
    );

    aqm_slice u_slice5 (
        .core_clk        (core_clk),
        .core_rst_n      (column_rst_n[1]),
        .enq_valid       (p5_enq_valid),
        .enq_ready       (p5_enq_ready),
        .enq_data        (p5_enq_data),
        .vrd_valid       (p5_vrd_valid),
        .vrd_data        (p5_vrd_data),
        .deq_valid       (p5_deq_valid),
        .deq_ready       (p5_deq_ready),
        .deq_data        (p5_deq_data),
        .cfg_req_valid   (column_req_valid[3]),
        .cfg_req_write   (column_req_write[1]),
        .cfg_req_addr    (column_req_addr[31:16]),
        .cfg_req_wdata   (column_req_wdata[63:32]),
        .cfg_rsp_valid   (slice_rsp_valid[5]),
        .cfg_rsp_data    (slice_rsp_data[47:40]),
        .pool_occ_bytes  (slice_occ[167:140]),
        .pool_term_class (column_term_class[5:3]),
        .pool_term_value (column_term_value[31:16]),
        .tb_time         (column_time[47:24]),
        .tb_tick         (column_tick[1]),
        .tb_epoch        (column_epoch[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:20]),
        .scan_out        (scan_out[23:20])
    );

    aqm_slice u_slice6 (
        .core_clk        (core_clk),
        .core_rst_n      (column_rst_n[2]),
        .enq_valid       (p6_enq_valid),
        .enq_ready       (p6_enq_ready),
        .enq_data        (p6_enq_data),
        .vrd_valid       (p6_vrd_valid),
        .vrd_data        (p6_vrd_data),
        .deq_valid       (p6_deq_valid),
        .deq_ready       (p6_deq_ready),
        .deq_data        (p6_deq_data),
        .cfg_req_valid   (column_req_valid[5]),
        .cfg_req_write   (column_req_write[2]),
        .cfg_req_addr    (column_req_addr[47:32]),
        .cfg_req_wdata   (column_req_wdata[95:64]),
        .cfg_rsp_valid   (slice_rsp_valid[6]),
        .cfg_rsp_data    (slice_rsp_data[55:48]),
        .pool_occ_bytes  (slice_occ[195:168]),
        .pool_term_class (column_term_class[8:6]),
        .pool_term_value (column_term_value[47:32]),
        .tb_time         (column_time[71:48]),
        .tb_tick         (column_tick[2]),
        .tb_epoch        (column_epoch[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[27:24]),
        .scan_out        (scan_out[27:24])
    );

    aqm_slice u_slice7 (
        .core_clk        (core_clk),
        .core_rst_n      (column_rst_n[3]),
        .enq_valid       (p7_enq_valid),
        .enq_ready       (p7_enq_ready),
        .enq_data        (p7_enq_data),
        .vrd_valid       (p7_vrd_valid),
        .vrd_data        (p7_vrd_data),
        .deq_valid       (p7_deq_valid),
        .deq_ready       (p7_deq_ready),
        .deq_data        (p7_deq_data),
        .cfg_req_valid   (column_req_valid[7]),
        .cfg_req_write   (column_req_write[3]),
        .cfg_req_addr    (column_req_addr[63:48]),
        .cfg_req_wdata   (column_req_wdata[127:96]),
        .cfg_rsp_valid   (slice_rsp_valid[7]),
        .cfg_rsp_data    (slice_rsp_data[63:56]),
        .pool_occ_bytes  (slice_occ[223:196]),
        .pool_term_class (column_term_class[11:9]),
        .pool_term_value (column_term_value[63:48]),
        .tb_time         (column_time[95:72]),
        .tb_tick         (column_tick[3]),
        .tb_epoch        (column_epoch[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:28]),
        .scan_out        (scan_out[31:28])
    );

endmodule
