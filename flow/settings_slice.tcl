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
set spine_pin_span 56.0
set tap_distance 25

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
