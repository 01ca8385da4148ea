# Top repairs on the routed database

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold_budgets.tcl
set ::clock_tree_built 1
load_stage_corners 9_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_dense_cells

# Check that a net has a non-default rule with the tree's spacing on every clock layer
proc has_trunk_rule {net clock_levels} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set spaced 0
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer getRoutingLevel] in $clock_levels &&
            [$layer_rule getSpacing] >= $::clock_rule_spacing * [$layer getSpacing]} {
            incr spaced
        }
    }
    return [expr {$spaced == [llength $clock_levels]}]
}

# Stop on any trunk net that left the clock layers or lost the tree's rule. Routing such a net again
# without its rule leaves the cause in place, so the fault must be mended where it arose.
proc check_trunk {trunk stage} {
    lassign [split $::clock_layers -] low_layer high_layer
    set low_level [[[ord::get_db_tech] findLayer $low_layer] getRoutingLevel]
    set high_level [[[ord::get_db_tech] findLayer $high_layer] getRoutingLevel]
    set clock_levels {}
    for {set level $low_level} {$level <= $high_level} {incr level} {
        lappend clock_levels $level
    }
    set reach [[ord::get_db_tech] getDbUnitsPerMicron]
    set off_layer {}
    set no_rule {}
    foreach net $trunk {
        if {[$net getWire] ne "NULL" && [off_layer_pieces $net $low_level $high_level $reach]} {
            lappend off_layer [$net getName]
        }
        if {![has_trunk_rule $net $clock_levels]} {
            lappend no_rule [$net getName]
        }
    }
    puts "eco: $stage, [llength $off_layer] of [llength $trunk] trunk nets with pieces off $::clock_layers, [llength $no_rule] without the tree's rule"
    if {[llength $off_layer]} {
        error "trunk nets with pieces off $::clock_layers: $off_layer"
    }
    if {[llength $no_rule]} {
        error "trunk nets without the tree's rule: $no_rule"
    }
}

set trunk [clock_trunk_nets {core_clk mgmt_clk}]
hold_net_layers [lmap net $trunk {$net getName}] $clock_layers
check_trunk $trunk "routed database"

# Time on the extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef eco_routed.spef
read_spef -corner ss eco_routed.spef
read_spef -corner ff eco_routed.spef
fast_corner_hold_budgets
report_check_types -max_slew -max_capacitance -violators > eco_before_drv.rpt

# Find the load pins whose extracted slew comes within the margin of the limit. The router's estimates
# run below the extracted slew of a long spine wire, so the repairs before routing leave a few.
set threshold [expr {$eco_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set slow_loads [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $threshold} {
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {[[$block findNet $net_name] getSigType] eq "CLOCK"} {
            continue
        }
        dict lappend slow_loads $net_name $pin
        puts [format "eco: %s at %.1f ps" [get_full_name $pin] $slew]
    }
}

# Drive each such net's slow loads through a buffer halfway along from the driver
set buffered {}
dict for {net_name pins} $slow_loads {
    set net [$block findNet $net_name]
    set driver [lindex [$net getFirstOutput] 0]
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set iterm [$block findITerm [get_full_name $pin]]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    set inst [insert_buffer -buffer_cell $eco_buffer -load_pins $pins -location [list $x $y] -buffer_name eco_slew \
        -net_name eco_slew]
    lappend buffered $net_name
}
puts "eco: [llength $buffered] nets buffered for slew"

# Repair hold on the extracted wires at both corners, where the estimates of the routing stage left
# a few paths short
set before_hold [dict create]
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $buffered} {
                lappend buffered [$net getName]
            }
        }
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before_hold]}] hold buffers"

# Legalize the new buffers alone
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_hold [$inst getName]] && ![string match eco_slew* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
connect_supplies
check_placement -verbose

# Route the new buffers' nets again
global_route -start_incremental
foreach net_name $buffered {
    set net [$block findNet $net_name]
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
set channel [open eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations violations after detailed routing"
reroute_trunk_strays [clock_trunk_nets {core_clk mgmt_clk}] eco
check_trunk [clock_trunk_nets {core_clk mgmt_clk}] "after the repairs"

save_stage 9_eco 1
