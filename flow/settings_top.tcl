# Top settings by stage

# The hardened slice, which a derivative's settings name before they read these
if {![info exists slice_design]} {
    set slice_design aqm_slice
}
set block_lefs [list $::env(SLICE_VIEWS)/$slice_design.lef]
set block_libs [list $::env(SLICE_VIEWS)/${slice_design}_ss.lib]

# The slow view stands in at the fast corner until the slice has a fast view
set block_libs_ff [list $::env(SLICE_VIEWS)/${slice_design}_ff.lib]
if {![file exists [lindex $block_libs_ff 0]]} {
    puts "settings: no fast view of the slice, timing its fast corner by the slow view"
    set block_libs_ff $block_libs
}

# Floorplan
set site asap7sc7p5t
set edge_margin 2.0
set slice_channel 8.0
set spine_height 12.0
set core_margin_x 0.216
set core_margin_y 0.27
set macro_halo 0.27
set macro_halo_x 4.5
set tap_distance 25
set pin_table pins_top.txt

# Routing layers and the reserved track
set signal_layers M2-M7
set clock_layers M6-M7
set reserved_layer M7
set reserved_every 4
# Clock pins on M6, mgmt_clk 20 tracks below core_clk, each with the edge kept free of other pins for
# clock_pin_clearance on either side
set clock_pin_layer M6
set clock_pin_step 1.28
set clock_pin_clearance 0.5
# Trunk nets carry the tree's non-default rule, at least this multiple of each clock layer's spacing
set clock_rule_spacing 2
# Global routing leaves part of the spine's middle free on the trunk's layer
set trunk_band_layer M6
set trunk_band_height 6.0
set trunk_band_adjustment 0.4

# Power grid
set strap_layer M5
set strap_width 0.216
set strap_pitch 5.376
set spine_layer M6
set spine_strap_width 0.288
# Distance from the core edge to the first M6 strap pair, at or before the next track
set spine_strap_offset 1.0
set bundle_layer M7
set bundle_pitch 5.12
set upper_width 1.6
set upper_pitch 20.0
# M8 straps at half the M9 pitch, since each M7 bundle carries its slice's current to the nearest M8 strap
set m8_pitch 10.0

# Scan
set scan_chains {core_clk 3 mgmt_clk 1}
set scan_port_base 32
set max_chain_length 2000
set sync_first_stage *.stage1*

# Placement
set place_density 0.55

# Clock tree. The trunk runs along the spine in LVT buffers, one every trunk_step um from the pin to the
# centre. A delay stage is the estimated delay of one delay_buffer, in ps.
set block_clock_pin core_clk
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 60.0
set trunk_pin_offset 2.0
set clock_rc_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30
set delay_buffer BUFx2_ASAP7_75t_L
# Registers behind a clock gate are split into clusters of at most gate_cluster, each on its own driver
set gate_cluster 16
set gate_buffer BUFx8_ASAP7_75t_L
set delay_stage 25.0
set delay_chain_limit 30

# Timing repair after the tree, in ps
set setup_margin 10
set hold_margin 20
# Repair on the routed database: loads within eco_slew_margin percent of the cells' 320 ps slew limit get a buffer
set eco_slew_limit 320.0
set eco_slew_margin 10
set eco_buffer BUFx8_ASAP7_75t_R
set eco_hold_margin 5

# Fill, decoupling cells first, in each threshold flavour so that implants abut their own kind
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Targets held by the check
set core_utilization 0.0
set max_channel 12.0
set macro_orientations {R0 MX}
set slvt_limit 0.28
set planned_clock_layers M6-M7
set pin_sides {
    {p0_* p1_* p2_* p3_*} bottom 0.0 1.0
    {p4_* p5_* p6_* p7_*} top 0.0 1.0
    {core_clk mgmt_clk core_rst_n mgmt_rst_n mgmt_* scan_*} left 0.40 0.60
}

# Spare cells, placed with the detailed placement: one group at each eighth of the spine, so that every
# column of slices has two within reach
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
set spare_groups {}
for {set position 0} {$position < 8} {incr position} {
    lappend spare_groups spare_spine$position [list spine $position 8] {0 0}
}
