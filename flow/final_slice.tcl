# Slice final database, netlist and parasitics

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/routing.tcl
set ::clock_tree_built 1
load_stage_corners 9_detail_route.odb
set_propagated_clock [all_clocks]
connect_supplies

# Remove the routing blockages at the macro pin edges, which served the router alone and would overlap
# the supply straps in the final layout
puts "final: [remove_macro_pin_keepouts] routing blockages removed"

# Check that every spare came through the repairs
count_spares

# Write the layout before extraction, which drops the router's patches
save_stage final 1
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] final.v

# Extract and time at both corners. The kit has one set of extraction rules, so every corner's parasitics
# file holds the same values under its own name.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
foreach corner {ss tt ff} {
    write_spef final_$corner.spef
}
report_stage_timing final_timing.rpt
report_corner_summary final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > final_drv.rpt
report_clock_skew > final_skew.rpt
report_scan_enable final_scan_enable.rpt
report_design_area > final_area.rpt
