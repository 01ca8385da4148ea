# Top routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold_budgets.tcl
set ::clock_tree_built 1
load_stage_corners 7_cts.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_dense_cells

# Hold the trunk, from the pins to the cluster drivers, on the clock layers
set trunk [clock_trunk_nets {core_clk mgmt_clk}]
hold_net_layers [lmap net $trunk {$net getName}] $clock_layers
puts "route: [llength $trunk] trunk nets held to $clock_layers"

# Count the congested places of a report, all of them and those in the spine between the slice rows
proc congestion_counts {report} {
    set block [ord::get_db_block]
    set spine_low 0
    set spine_high [[$block getDieArea] yMax]
    foreach slice [find_macros {^u_slice[0-9]+$}] {
        set outline [$slice getBBox]
        if {[$slice getOrient] eq "R0"} {
            set spine_low [expr {max($spine_low, [$outline yMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$outline yMin])}]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set all 0
    set spine 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {bounds\s*:\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
                incr all
                if {$y1 * $dbu > $spine_low && $y0 * $dbu < $spine_high} {
                    incr spine
                }
            }
        }
        close $channel
    }
    return [list $all $spine]
}

# Leave room on M6 in the spine's middle, where the trunk runs with its double spacing. The spine's
# signals otherwise fill those tracks and the router takes the trunk through M4 and M5 to change track.
set block [ord::get_db_block]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach slice [find_macros {^u_slice[0-9]+$}] {
    set outline [$slice getBBox]
    if {[$slice getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [$outline yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$outline yMin])}]
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_middle [expr {($spine_low + $spine_high) / 2.0 / $dbu}]
set band [list 0 [expr {$band_middle - $trunk_band_height / 2}] [expr {[[$block getDieArea] xMax] / double($dbu)}] \
    [expr {$band_middle + $trunk_band_height / 2}]]
set_global_routing_region_adjustment $band -layer $trunk_band_layer -adjustment $trunk_band_adjustment
puts "route: $trunk_band_layer capacity lowered by $trunk_band_adjustment in [format %.2f $trunk_band_height] um at the spine's middle"

# Route globally, and stop short of detailed routing where anything overflows
file delete -force route_congestion.rpt
global_route -congestion_report_file route_congestion.rpt -allow_congestion -verbose
lassign [congestion_counts route_congestion.rpt] overflow spine_overflow
puts "route: global route overflow at $overflow places, $spine_overflow of them in the spine"
set channel [open route_overflow.txt w]
puts $channel "overflow $overflow"
puts $channel "spine_overflow $spine_overflow"
close $channel
if {$overflow} {
    save_stage 8_global_route 1
    error "global route overflows at $overflow places ($spine_overflow in the spine), see route_congestion.rpt"
}

# Repair setup and hold on the global routes. Slew and load were repaired after the tree, and a second
# repair_design here buffered some 4,800 nets into or over the slices for edge rate alone.
estimate_parasitics -global_routing
report_stage_timing global_route_timing.rpt
fast_corner_hold_budgets
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file route_congestion.rpt
lassign [congestion_counts route_congestion.rpt] overflow spine_overflow
puts "route: after repair, global route overflow at $overflow places, $spine_overflow of them in the spine"
if {$overflow} {
    save_stage 8_global_route 1
    error "global route overflows after repair at $overflow places, see route_congestion.rpt"
}
estimate_parasitics -global_routing
report_stage_timing global_route_repaired_timing.rpt
save_stage 8_global_route

# Cure antennas on the global routes, then route in detail
repair_antennas
detailed_route -output_drc route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
set channel [open route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations violations after detailed routing"
reroute_trunk_strays [clock_trunk_nets {core_clk mgmt_clk}] route

estimate_parasitics -global_routing
report_stage_timing route_timing.rpt

save_stage 9_route 1
