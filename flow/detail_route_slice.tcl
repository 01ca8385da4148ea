# Slice detailed route

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage_corners 8_global_route.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $reserved_layer $reserved_layer_adjustment

# Hold the clock trunk to its layers
set trunk [clock_trunk_nets [list [get_full_name [get_ports core_clk]]]]
hold_net_layers [lmap net $trunk {$net getName}] $clock_layers

# Fill every gap in the rows before routing, so that no cell lands beside finished wires
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# Guides for the router from a fresh global route
global_route -verbose

# Route and check
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc detail_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file detail_route_antenna.rpt

save_stage 9_detail_route 1
