// Fulnek-AQM slice

module aqm_slice #(
    parameter QUEUES = 512
) (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        enq_valid,
    output wire        enq_ready,
    input  wire [47:0] enq_data,
    output wire        vrd_valid,
    output wire [23:0] vrd_data,
    input  wire        deq_valid,
    output wire        deq_ready,
    input  wire [47:0] deq_data,

    input  wire        cfg_req_valid,
    input  wire        cfg_req_write,
    input  wire [15:0] cfg_req_addr,
    input  wire [31:0] cfg_req_wdata,
    output wire        cfg_rsp_valid,
    output wire [7:0]  cfg_rsp_data,

    output wire [27:0] pool_occ_bytes,
    input  wire [2:0]  pool_term_class,
    input  wire [15:0] pool_term_value,

    input  wire [23:0] tb_time,
    input  wire        tb_tick,
    input  wire        tb_epoch,

    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // macros in each bank
    localparam MACROS = (QUEUES > 512) ? 2 : 1;

    // Register the reset port, and close ready from the port itself. The logic
    // enters reset one cycle after the port, in the same cycle as ready falls,
    // so no descriptor is accepted into logic that is in reset.
    reg rst;

    always @(posedge core_clk) begin
        rst <= !core_rst_n;
    end

    // Tie the scan outputs low, because the chains are stitched after placement.
    assign scan_out = 4'd0;

    // slot schedule and clear
    wire       ready;
    wire       sweep_slot;
    wire       clearing;
    wire       clear_done;
    wire [6:0] clear_row;

    aqm_slot_ctrl u_slot (
        .clk        (core_clk),
        .rst        (rst),
        .rst_port   (!core_rst_n),
        .scan_en    (scan_en),
        .ready      (ready),
        .sweep_slot (sweep_slot),
        .clearing   (clearing),
        .clear_done (clear_done),
        .clear_row  (clear_row)
    );

    assign enq_ready = ready;
    assign deq_ready = ready;

    wire enq_accept = enq_valid && ready;
    wire deq_accept = deq_valid && ready;

    // sweep and capture slots
    wire       capture_pending;
    wire [9:0] capture_queue;
    wire       capture_clear_drops;
    wire       capture_taken;
    wire       issue;
    wire [9:0] issue_queue;
    wire [9:0] slot_queue;
    wire       slot_sweep;
    wire       slot_capture;
    wire       slot_clear_drops;
    wire       pseudo_s3;
    wire       pseudo_s4;
    wire       sweep_running;
    wire       sweep_overrun;
    wire       sweep_done;

    aqm_sweep_ctrl #(
        .QUEUES (QUEUES[10:0])
    ) u_sweep (
        .clk                 (core_clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .sweep_slot          (sweep_slot),
        .clear_done          (clear_done),
        .tick                (tb_tick),
        .capture_pending     (capture_pending),
        .capture_queue       (capture_queue),
        .capture_clear_drops (capture_clear_drops),
        .capture_taken       (capture_taken),
        .issue               (issue),
        .issue_queue         (issue_queue),
        .slot_queue          (slot_queue),
        .slot_sweep          (slot_sweep),
        .slot_capture        (slot_capture),
        .slot_clear_drops    (slot_clear_drops),
        .pseudo_s3           (pseudo_s3),
        .pseudo_s4           (pseudo_s4),
        .running             (sweep_running),
        .overrun             (sweep_overrun),
        .sweep_done          (sweep_done)
    );

    // class registers
    wire [95:0]  alphas;
    wire [95:0]  betas;
    wire [127:0] targets;
    wire [127:0] p_maxes;
    wire [127:0] mark_limits;
    wire [31:0]  avg_shifts;
    wire [31:0]  seed;
    wire         seed_load;

    // memory ports
    wire [2*MACROS-1:0]    dp_rd_en;
    wire [6:0]             dp_rd_addr;
    wire [2*MACROS*64-1:0] dp_rd_data;
    wire [2*MACROS-1:0]    dp_wr_en;
    wire [6:0]             dp_wr_addr;
    wire [63:0]            dp_wr_data;
    wire [63:0]            dp_wr_mask;

    wire [4*MACROS-1:0]    arr_rd_en;
    wire [6:0]             arr_rd_addr;
    wire [4*MACROS*64-1:0] arr_rd_data;
    wire [4*MACROS-1:0]    arr_wr_en;
    wire [6:0]             arr_wr_addr;
    wire [63:0]            arr_wr_data;

    wire [4*MACROS-1:0]    dep_rd_en;
    wire [6:0]             dep_rd_addr;
    wire [4*MACROS*64-1:0] dep_rd_data;
    wire [4*MACROS-1:0]    dep_wr_en;
    wire [6:0]             dep_wr_addr;
    wire [63:0]            dep_wr_data;

    // enqueue
    wire [15:0] probability;
    wire [15:0] last_delay;
    wire [63:0] arrival;
    wire        enq_range_error;
    wire        admit_valid;
    wire [7:0]  admit_select;
    wire [13:0] admit_length;

    aqm_enq_pipe #(
        .QUEUES (QUEUES[10:0]),
        .MACROS (MACROS)
    ) u_enq (
        .clk          (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .clearing     (clearing),
        .clear_row    (clear_row),
        .enq_accept   (enq_accept),
        .enq_fields   (enq_data[25:0]),
        .time_stamp   (tb_time[23:4]),
        .epoch        (tb_epoch),
        .pseudo_issue (issue),
        .pseudo_queue (issue_queue),
        .clear_drops  (slot_clear_drops),
        .seed_load    (seed_load),
        .seed         (seed),
        .term_class   (pool_term_class),
        .term_value   (pool_term_value),
        .mark_limits  (mark_limits),
        .vrd_valid    (vrd_valid),
        .vrd_data     (vrd_data),
        .dp_rd_en     (dp_rd_en),
        .dp_rd_addr   (dp_rd_addr),
        .dp_rd_data   (dp_rd_data),
        .probability  (probability),
        .last_delay   (last_delay),
        .arr_rd_en    (arr_rd_en),
        .arr_rd_addr  (arr_rd_addr),
        .arr_rd_data  (arr_rd_data),
        .arr_wr_en    (arr_wr_en),
        .arr_wr_addr  (arr_wr_addr),
        .arr_wr_data  (arr_wr_data),
        .arrival      (arrival),
        .range_error  (enq_range_error),
        .admit_valid  (admit_valid),
        .admit_select (admit_select),
        .admit_length (admit_length)
    );

    // dequeue
    wire [63:0] departure;
    wire [15:0] sweep_delay;
    wire        deq_range_error;
    wire        deq_stale;
    wire        depart_valid;
    wire [2:0]  depart_class;
    wire [13:0] depart_length;

    aqm_deq_pipe #(
        .QUEUES (QUEUES[10:0]),
        .MACROS (MACROS)
    ) u_deq (
        .clk           (core_clk),
        .rst           (rst),
        .clearing      (clearing),
        .clear_row     (clear_row),
        .deq_accept    (deq_accept),
        .deq_fields    (deq_data[44:0]),
        .time_stamp    (tb_time[23:4]),
        .epoch         (tb_epoch),
        .pseudo_issue  (issue),
        .pseudo_queue  (issue_queue),
        .sweep         (slot_sweep),
        .arrival_bytes (arrival[27:0]),
        .avg_shifts    (avg_shifts),
        .dep_rd_en     (dep_rd_en),
        .dep_rd_addr   (dep_rd_addr),
        .dep_rd_data   (dep_rd_data),
        .dep_wr_en     (dep_wr_en),
        .dep_wr_addr   (dep_wr_addr),
        .dep_wr_data   (dep_wr_data),
        .departure     (departure),
        .sweep_delay   (sweep_delay),
        .range_error   (deq_range_error),
        .stale         (deq_stale),
        .depart_valid  (depart_valid),
        .depart_class  (depart_class),
        .depart_length (depart_length)
    );

    // PI sweep
    wire [15:0] slot_probability;
    wire [15:0] slot_last_delay;

    aqm_pi_sweep #(
        .MACROS (MACROS)
    ) u_pi (
        .clk              (core_clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .clearing         (clearing),
        .clear_row        (clear_row),
        .pseudo_s3        (pseudo_s3),
        .sweep_s4         (pseudo_s4 && slot_sweep),
        .slot_queue       (slot_queue),
        .probability      (probability),
        .last_delay       (last_delay),
        .sweep_delay      (sweep_delay),
        .alphas           (alphas),
        .betas            (betas),
        .targets          (targets),
        .p_maxes          (p_maxes),
        .slot_probability (slot_probability),
        .slot_last_delay  (slot_last_delay),
        .dp_wr_en         (dp_wr_en),
        .dp_wr_addr       (dp_wr_addr),
        .dp_wr_data       (dp_wr_data),
        .dp_wr_mask       (dp_wr_mask)
    );

    // class occupancy
    wire [223:0] occupancy;
    wire         occupancy_underflow;

    aqm_class_occupancy u_occupancy (
        .clk            (core_clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .admit_valid    (admit_valid),
        .admit_select   (admit_select),
        .admit_length   (admit_length),
        .depart_valid   (depart_valid),
        .depart_class   (depart_class),
        .depart_length  (depart_length),
        .time_low       (tb_time[2:0]),
        .pool_occ_bytes (pool_occ_bytes),
        .occupancy      (occupancy),
        .underflow      (occupancy_underflow)
    );

    // registers and readout
    aqm_slice_regs #(
        .QUEUES (QUEUES[10:0])
    ) u_regs (
        .clk                 (core_clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .cfg_req_valid       (cfg_req_valid),
        .cfg_req_write       (cfg_req_write),
        .cfg_req_addr        (cfg_req_addr),
        .cfg_req_wdata       (cfg_req_wdata),
        .cfg_rsp_valid       (cfg_rsp_valid),
        .cfg_rsp_data        (cfg_rsp_data),
        .clear_done          (clear_done),
        .sweep_running       (sweep_running),
        .enq_range_error     (enq_range_error),
        .deq_range_error     (deq_range_error),
        .deq_stale           (deq_stale),
        .sweep_overrun       (sweep_overrun),
        .sweep_done          (sweep_done),
        .occupancy_underflow (occupancy_underflow),
        .occupancy           (occupancy),
        .alphas              (alphas),
        .betas               (betas),
        .targets             (targets),
        .p_maxes             (p_maxes),
        .mark_limits         (mark_limits),
        .avg_shifts          (avg_shifts),
        .seed                (seed),
        .seed_load           (seed_load),
        .capture_pending     (capture_pending),
        .capture_queue       (capture_queue),
        .capture_clear_drops (capture_clear_drops),
        .capture_taken       (capture_taken),
        .capture_load        (pseudo_s4 && slot_capture),
        .arrival             (arrival),
        .departure           (departure),
        .slot_probability    (slot_probability),
        .slot_last_delay     (slot_last_delay)
    );

    // arrival records
    aqm_sram_128x64 u_arr0 (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (arr_rd_en[0]),
        .rd_addr (arr_rd_addr),
        .rd_data (arr_rd_data[0*64 +: 64]),
        .wr_en   (arr_wr_en[0]),
        .wr_addr (arr_wr_addr),
        .wr_data (arr_wr_data),
        .wr_mask ({64{1'b1}})
    );

    aqm_sram_128x64 u_arr1 (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (arr_rd_en[1]),
        .rd_addr (arr_rd_addr),
        .rd_data (arr_rd_data[1*64 +: 64]),
        .wr_en   (arr_wr_en[1]),
        .wr_addr (arr_wr_addr),
        .wr_data (arr_wr_data),
        .wr_mask ({64{1'b1}})
    );

    aqm_sram_128x64 u_arr2 (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (arr_rd_en[2]),
        .rd_addr (arr_rd_addr),
        .rd_data (arr_rd_data[2*64 +: 64]),
        .wr_en   (arr_wr_en[2]),
        .wr_addr (arr_wr_addr),
        .wr_data (arr_wr_data),
        .wr_mask ({64{1'b1}})
    );

    aqm_sram_128x64 u_arr3 (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (arr_rd_en[3]),
        .rd_addr (arr_rd_addr),
        .rd_data (arr_rd_data[3*64 +: 64]),
        .wr_en   (arr_wr_en[3]),
        .wr_addr (arr_wr_addr),
        .wr_data (arr_wr_data),
        .wr_mask ({64{1'b1}})
    );

    // departure and delay records
    aqm_sram_128x64 u_dep0 (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (dep_rd_en[0]),
        .rd_addr (dep_rd_addr),
        .rd_data (dep_rd_data[0*64 +: 64]),
        .wr_en   (dep_wr_en[0]),
        .wr_addr (dep_wr_addr),
        .wr_data (dep_wr_data),
        .wr_mask ({64{1'b1}})
    );

    aqm_sram_128x64 u_dep1 (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (dep_rd_en[1]),
        .rd_addr (dep_rd_addr),
        .rd_data (dep_rd_data[1*64 +: 64]),
        .wr_en   (dep_wr_en[1]),
        .wr_addr (dep_wr_addr),
        .wr_data (dep_wr_data),
        .wr_mask ({64{1'b1}})
    );

    aqm_sram_128x64 u_dep2 (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (dep_rd_en[2]),
        .rd_addr (dep_rd_addr),
        .rd_data (dep_rd_data[2*64 +: 64]),
        .wr_en   (dep_wr_en[2]),
        .wr_addr (dep_wr_addr),
        .wr_data (dep_wr_data),
        .wr_mask ({64{1'b1}})
    );

    aqm_sram_128x64 u_dep3 (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (dep_rd_en[3]),
        .rd_addr (dep_rd_addr),
        .rd_data (dep_rd_data[3*64 +: 64]),
        .wr_en   (dep_wr_en[3]),
        .wr_addr (dep_wr_addr),
        .wr_data (dep_wr_data),
        .wr_mask ({64{1'b1}})
    );

    // drop probability, two queues a word
    aqm_sram_128x64 u_dp0 (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (dp_rd_en[0]),
        .rd_addr (dp_rd_addr),
        .rd_data (dp_rd_data[0*64 +: 64]),
        .wr_en   (dp_wr_en[0]),
        .wr_addr (dp_wr_addr),
        .wr_data (dp_wr_data),
        .wr_mask (dp_wr_mask)
    );

    aqm_sram_128x64 u_dp1 (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (dp_rd_en[1]),
        .rd_addr (dp_rd_addr),
        .rd_data (dp_rd_data[1*64 +: 64]),
        .wr_en   (dp_wr_en[1]),
        .wr_addr (dp_wr_addr),
        .wr_data (dp_wr_data),
        .wr_mask (dp_wr_mask)
    );

    // second macro of each bank for queues 512 and above
    genvar m;

    generate
        if (MACROS > 1) begin : g_upper
            for (m = 4; m < 8; m = m + 1) begin : g_records
                aqm_sram_128x64 u_arr (
                    .clk     (core_clk),
                    .rst     (rst),
                    .scan_en (scan_en),
                    .rd_en   (arr_rd_en[m]),
                    .rd_addr (arr_rd_addr),
                    .rd_data (arr_rd_data[m*64 +: 64]),
                    .wr_en   (arr_wr_en[m]),
                    .wr_addr (arr_wr_addr),
                    .wr_data (arr_wr_data),
                    .wr_mask ({64{1'b1}})
                );

                aqm_sram_128x64 u_dep (
                    .clk     (core_clk),
                    .rst     (rst),
                    .scan_en (scan_en),
                    .rd_en   (dep_rd_en[m]),
                    .rd_addr (dep_rd_addr),
                    .rd_data (dep_rd_data[m*64 +: 64]),
                    .wr_en   (dep_wr_en[m]),
                    .wr_addr (dep_wr_addr),
                    .wr_data (dep_wr_data),
                    .wr_mask ({64{1'b1}})
                );
            end

            for (m = 2; m < 4; m = m + 1) begin : g_probability
                aqm_sram_128x64 u_dp (
                    .clk     (core_clk),
                    .rst     (rst),
                    .scan_en (scan_en),
                    .rd_en   (dp_rd_en[m]),
                    .rd_addr (dp_rd_addr),
                    .rd_data (dp_rd_data[m*64 +: 64]),
                    .wr_en   (dp_wr_en[m]),
                    .wr_addr (dp_wr_addr),
                    .wr_data (dp_wr_data),
                    .wr_mask (dp_wr_mask)
                );
            end
        end
    endgenerate

endmodule
