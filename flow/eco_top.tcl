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

# Legalize the new buffers alone, then route their nets again
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_slew* [$inst getName]]} {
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

save_stage 9_eco 1
