# Top fill and final views

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold_budgets.tcl
source $::env(FLOW_DIR)/spares.tcl
set ::clock_tree_built 1
load_stage_corners 9_eco.odb
set_propagated_clock [all_clocks]

# Fill every gap in the rows
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Check that every spare came through the repairs
count_spares

save_stage final 1
write_verilog final.v

# Time the routed design on extracted wires. The kit has one set of RC rules, so both corners take the
# same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef final_ss.spef
file copy -force final_ss.spef final_ff.spef
read_spef final_ss.spef
fast_corner_hold_budgets
report_stage_timing final_timing.rpt
report_clock_skew -include_internal_latency > final_skew.rpt
report_clock_skew -hold -include_internal_latency >> final_skew.rpt
report_clock_latency -include_internal_latency >> final_skew.rpt
report_scan_enable final_scan_enable.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > final_drv.rpt
report_design_area > final_area.rpt
