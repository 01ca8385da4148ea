# Slice metal-only ECO on spare cells

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/routing.tcl
set ::clock_tree_built 1
load_stage_corners base.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Set the routing up as the base's routing stages do
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $reserved_layer $reserved_layer_adjustment
set trunk [clock_trunk_nets [list [get_full_name [get_ports core_clk]]]]
hold_net_layers [lmap net $trunk {$net getName}] $clock_layers
puts "eco: [llength $trunk] clock trunk nets held to $clock_layers"
add_macro_pin_keepouts

# Report the worst setup slack at SS and hold slack at FF
proc report_eco_timing {file label} {
    set line [format "%s: ss setup %.1f ps, ff hold %.1f ps" $label [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
    set out [open $file a]
    puts $out $line
    close $out
    puts "eco: $line"
}

# Time the base on its own parasitics, since extracting here would drop the router's patches from the
# database that the edit starts from
file delete eco_timing.rpt
read_spef -corner ss base_ss.spef
read_spef -corner ff base_ff.spef
report_eco_timing eco_timing.rpt before

# Record every instance and every net's wiring, to compare after the edit
set snapshot [dict create]
foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wiring_before [wiring_snapshot]

# Read the patch table
set patch_file [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "patch.txt"}]
set gates {}
set moves {}
set channel [open $patch_file]
foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string match #* [lindex $fields 0]]} {
        continue
    }
    switch [lindex $fields 0] {
        gate {
            set pins {}
            foreach field [lrange $fields 3 end] {
                set split [string first = $field]
                lappend pins [string range $field 0 [expr {$split - 1}]] [string range $field [expr {$split + 1}] end]
            }
            lappend gates [list [lindex $fields 1] [lindex $fields 2] $pins]
        }
        move {
            lappend moves [lrange $fields 1 3]
        }
        default {
            error "eco: unknown patch line: $line"
        }
    }
}
close $channel
puts "eco: [llength $gates] gates and [llength $moves] pin moves in $patch_file"

# Read the nets that the change lets the route take up beyond those it touches, each with its reason. The
# router may shift a net listed to move, where it makes way for the new wires. A net listed to route is
# routed again with the touched ones.
set movable {}
set rerouted {}
if {[info exists ::env(ECO_NETS_PATHS)]} {
    foreach list_file $::env(ECO_NETS_PATHS) {
        set channel [open $list_file]
        foreach line [split [read $channel] \n] {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] == 0 || [string match #* [lindex $fields 0]]} {
                continue
            }
            lassign $fields net_name how
            if {$how ni {move route} || [llength $fields] < 5} {
                error "eco: $list_file: '$line' is not a net, move or route, and a reason"
            }
            if {[$block findNet $net_name] eq "NULL"} {
                error "eco: $list_file names $net_name, which the base does not hold"
            }
            if {$how eq "move"} {
                lappend movable $net_name
            } else {
                lappend rerouted $net_name
            }
            puts "eco: $net_name listed to $how: [lrange $fields 2 end]"
        }
        close $channel
    }
}
puts "eco: [llength $movable] nets listed to move and [llength $rerouted] to route again"

# Find the free spares of the enqueue groups, whose inputs all sit on their group's tie net
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_enq\d+)_\d+$} [$inst getName] -> group]} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_tie_lo")} {
            set open 0
        }
    }
    if {$open} {
        lappend free $inst
    }
}
puts "eco: [llength $free] free spares in the enqueue groups"

# Locate the drivers of a net
proc net_anchor {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y]
        }
    }
    return $points
}

# Move a pin to another net. The spares and their tie nets carry dont_touch, which is lifted for the edit
# alone so that no later repair resizes or rebuffers them.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Open the incremental route ahead of the edit, so that it sees every net that the edit changes
global_route -start_incremental

# Put each gate on the free spare of its master nearest the cells that its nets reach
set touched [dict create]
set placed [dict create]
set used {}
foreach gate $gates {
    lassign $gate label master pins
    set points {}
    dict for {pin net_name} $pins {
        if {[dict exists $placed $net_name]} {
            lappend points [dict get $placed $net_name]
        } elseif {$pin ne "Y"} {
            lappend points {*}[net_anchor $net_name]
        }
    }
    foreach move $moves {
        lassign $move inst_name pin net_name
        if {$net_name eq [dict get $pins Y]} {
            lappend points [[$block findInst $inst_name] getLocation]
        }
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / double([llength $points])}]
        set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }
    set best ""
    set best_distance 0
    foreach inst $free {
        if {[[$inst getMaster] getName] ne $master || $inst in $used} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master for $label"
    }
    lappend used $best
    dict set placed [dict get $pins Y] [$best getLocation]

    # Rewire the spare from its tie net to the patch nets
    regexp {^(spare_enq\d+)_} [$best getName] -> group
    dict set touched ${group}_tie_lo 1
    dict for {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        rewire [$best findITerm $pin] $net
        dict set touched $net_name 1
    }
    puts [format "eco: %-12s %-20s %s, %.1f um from its nets" $label $master [$best getName] [expr {$best_distance / 1000.0}]]
}

# Move the loads that the patch names to their new nets
foreach move $moves {
    lassign $move inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    rewire $iterm [$block findNet $net_name]
    dict set touched $net_name 1
    puts "eco: $inst_name/$pin moved to $net_name"
}
set touched [lsort [dict keys $touched]]
puts "eco: [llength $touched] nets touched: $touched"

# Route the touched nets and those listed to route again
foreach net_name [concat $touched $rerouted] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
if {[catch {detailed_route -output_drc eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1} message]} {
    puts "eco: the router stopped: $message"
    error "eco: the route did not finish; a net that it must take up as well is listed in the change's nets file"
}
check_router_violations eco_drc.rpt
check_antennas -report_file eco_antenna.rpt

# Compare every instance with the base
set changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
        puts "eco: added $name"
        incr changes
        continue
    }
    lassign [dict get $snapshot $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        puts "eco: $name resized from $master to [[$inst getMaster] getName]"
        incr changes
    }
    if {[$inst getLocation] ne $location} {
        puts "eco: $name moved from $location to [$inst getLocation]"
        incr changes
    }
    if {[$inst getOrient] ne $orient} {
        puts "eco: $name turned from $orient to [$inst getOrient]"
        incr changes
    }
    dict unset snapshot $name
}
foreach name [dict keys $snapshot] {
    puts "eco: removed $name"
    incr changes
}
puts "eco: $changes instances added, removed, moved, resized or turned"
if {$changes} {
    error "eco: the edit changed the placement"
}

# Compare every net's wiring with the base. Only the touched and listed nets may change.
check_wiring $wiring_before [wiring_snapshot] [concat $touched $rerouted] $movable

# Take the routing blockages out again, as the base's final stage does
puts "eco: [remove_macro_pin_keepouts] routing blockages removed"

# Hold the spare flops, which a base laid out before the clock tree stage held them leaves free, and check
# every spare, the used ones by the edit's own list
set used_names [lsort [lmap inst $used {$inst getName}]]
hold_spare_flops
count_spares $used_names

# Write the layout before extraction, as the final stage does
save_stage final 1
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] final.v
set report [open eco_nets.rpt w]
puts $report [join [lsort [concat $touched $movable $rerouted]] \n]
close $report
set report [open eco_spares.rpt w]
puts $report [join $used_names \n]
close $report

# Extract and time at both corners
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
foreach corner {ss tt ff} {
    write_spef final_$corner.spef
}
report_eco_timing eco_timing.rpt after
report_stage_timing final_timing.rpt
report_corner_summary final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > final_drv.rpt
set patched [lsort -unique [lmap move $moves {lindex $move 2}]]
report_checks -path_delay max -corner ss -through [get_nets $patched] -format full_clock_expanded -fields {slew cap fanout} > eco_paths.rpt
report_checks -path_delay min -corner ff -through [get_nets $patched] -format full_clock_expanded >> eco_paths.rpt
