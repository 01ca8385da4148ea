# Slice settings by stage

set block_lefs {}
set block_libs {}

# Floorplan
set site asap7sc7p5t
set core_utilization 0.54
# Core width sized at the RTL freeze of the clock gating (DR-25), where the netlist (1,720 um2 of cells) fills it to 54%
set frozen_core_sites 2204
set die_margin_x 0.972
set die_margin_y 1.08
# Rows left under the macro stacks. The port logic sits at the outer ends of the regions between the stacks,
# which keeps the slice low enough for a 3:1 block.
set macro_free_band 3.24
set quad_channel 16.0
set dp_position 0.40
set macro_halo 1.0
set macro_stack_gap 0.096
set tap_distance 25
set pin_table pins_slice.txt

# Routing layers and the reserved track
set signal_layers M2-M6
set clock_layers M5-M6
set reserved_layer M6
set reserved_every 4

# Power grid
set strap_layer M5
set strap_width 0.216
set strap_pitch 2.688
set pin_layer M6
set bundle_pitch 5.12
set pin_piece 2.56

# Scan
set scan_chains {core_clk 4}
set scan_port_base 0
set sync_first_stage *.stage1*
set max_chain_length 2000

# Placement
set place_density 0.62
set hold_buffer BUFx2_ASAP7_75t_L

# Targets held by the check
set macro_orientations {R0 MY}
set slvt_limit 0.28
set planned_clock_layers M5-M6
set pin_sides {
    {enq_* vrd_*} bottom 0.0 0.5
    {deq_*} bottom 0.5 1.0
    {cfg_* pool_* tb_* core_rst_n scan_*} top 0.2 0.8
    {core_clk} top 0.49 0.51
}

# Spare cells, placed with the detailed placement. Five groups surround the registers whose next state the
# enqueue verdict decides, three the registers that feed its comparator, and one sits at the registers of
# each other unit. Offsets are in um.
set spare_mix {
    INVx1_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 4
    OR2x2_ASAP7_75t_R 1
    AND4x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    XNOR2x1_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_L 1
    TIEHIx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock core_clk
set spare_clearance 1.0
set spare_verdict {u_enq.verdict* u_enq.e4_*_add* u_enq.e3_ecn* u_enq.e3_in_range*}
set spare_compare {u_enq.e3_draw_bound* u_enq.e3_mark_bound*}
set spare_groups [list \
    spare_enq0 $spare_verdict {0 0} \
    spare_enq1 $spare_verdict {-5 0} \
    spare_enq2 $spare_verdict {0 5} \
    spare_enq3 $spare_verdict {-5 5} \
    spare_enq4 $spare_verdict {0 -4} \
    spare_enq5 $spare_compare {0 0} \
    spare_enq6 $spare_compare {5 0} \
    spare_enq7 $spare_compare {0 -5} \
    spare_area0 {u_deq.*} {0 0} \
    spare_area1 {u_occupancy.*} {0 0} \
    spare_area2 {u_pi.*} {0 0} \
    spare_area3 {u_regs.*} {0 0} \
    spare_area4 {u_arr0.* u_arr1.*} {0 0}]

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_rc_layer M5
set macro_clock_gate ICGx4_ASAP7_75t_L
set clock_max_skew 30

# Timing repair after the tree, in ps
set setup_margin 20
set hold_margin 10

# Routing. The reserved M6 tracks are already out of the track grid, so M6 takes no further derating.
set route_adjustment 0.15
set reserved_layer_adjustment 0.0
set macro_pin_keepout_layer M5
set macro_pin_keepout 0.2
set filler_cells {
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}
