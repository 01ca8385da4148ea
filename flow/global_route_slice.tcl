# Slice global route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/routing.tcl
set ::clock_tree_built 1
load_stage_corners 7_cts.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $reserved_layer $reserved_layer_adjustment
pad_dense_cells

# Keep via stacks off the macros' pin edge
add_macro_pin_keepouts

# Hold the clock trunk to its layers, from the pin to the cluster drivers
set trunk [clock_trunk_nets [list [get_full_name [get_ports core_clk]]]]
hold_net_layers [lmap net $trunk {$net getName}] $clock_layers
puts "route: [llength $trunk] clock trunk nets held to $clock_layers"

global_route -congestion_report_file global_route_congestion.rpt -verbose

# Repair on the global routes, then legalize and route the changed nets again
estimate_parasitics -global_routing
report_corner_summary global_route_before_repair.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental

# Route all nets again, since the incremental pass leaves the repairs' few overflows where they fall
global_route -congestion_report_file global_route_congestion.rpt -verbose

# Antennas
repair_antennas
check_antennas -report_file global_route_antenna.rpt

estimate_parasitics -global_routing
report_stage_timing global_route_timing.rpt
report_corner_summary global_route_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > global_route_drv.rpt
report_design_area > global_route_area.rpt

save_stage 8_global_route
