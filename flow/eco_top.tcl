# Top repairs on the routed database

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage_corners 9_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_dense_cells

# Time on the extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef eco_routed.spef
read_spef -corner ss eco_routed.spef
read_spef -corner ff eco_routed.spef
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

# Legalize the new buffers alone, then route their nets again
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

# Find the clock trunk nets with pieces off the clock layers, away from their pins, and route them again
proc off_layer_pieces {net low_level high_level reach} {
    set tech [ord::get_db_tech]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    set count 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level >= $low_level && $level <= $high_level} {
            continue
        }
        set near 0
        foreach box $pins {
            if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach &&
                [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            incr count
        }
    }
    return $count
}
lassign [split $clock_layers -] low_layer high_layer
set low_level [[[ord::get_db_tech] findLayer $low_layer] getRoutingLevel]
set high_level [[[ord::get_db_tech] findLayer $high_layer] getRoutingLevel]
set trunk [clock_trunk_nets {core_clk mgmt_clk}]
hold_net_layers [lmap net $trunk {$net getName}] $clock_layers
set strays {}
foreach net $trunk {
    if {[$net getWire] ne "NULL" && [off_layer_pieces $net $low_level $high_level [expr {round($dbu)}]]} {
        lappend strays [$net getName]
    }
}
puts "eco: [llength $strays] trunk nets with pieces off $clock_layers, routed again: $strays"

# The tree's double-spacing rule leaves such a net no room on the clock layers where it left them, so it
# goes without it
foreach net_name $strays {
    [$block findNet $net_name] setNonDefaultRule NULL
}

global_route -start_incremental
foreach net_name [concat $buffered $strays] {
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

save_stage 9_eco 1
