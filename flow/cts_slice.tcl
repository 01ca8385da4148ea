# Slice clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage_corners 6_detail_place.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_dense_cells

# Estimate clock wires on the trunk layer. The platform's clock value is two and a half times M5's resistance.
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# Size up the macros' clock gates. The netlist's ICGx1 takes 150 ps and a 300 ps edge to drive a macro
# clock pin at SS, and the tree builder then clocks the gate 80 ps ahead of the registers.
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
set macro_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            $inst swapMaster $gate_master
            incr macro_gates
            break
        }
    }
}
puts "clock: $macro_gates macro clock gates sized to $macro_clock_gate"

# Build the tree from the clock pin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[clock_tree_limits $clock_max_skew]
set_propagated_clock [all_clocks]

# Hold the spare flops now that the tree reaches them
hold_spare_flops

connect_supplies
estimate_parasitics -placement

# Read the constraints again so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree
report_clock_skew > cts_skew.rpt
report_clock_latency >> cts_skew.rpt
report_stage_timing cts_tree_timing.rpt

# Repair setup at SS, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_stage_timing cts_timing.rpt
report_corner_summary cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > cts_drv.rpt
report_design_area > cts_area.rpt

save_stage 7_cts 1
