# Common flow setup

set level $::env(LEVEL)
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
# A derivative product's settings add to the released level's
set product [expr {[info exists ::env(PRODUCT)] ? $::env(PRODUCT) : ""}]
source $flow_dir/settings_$level[expr {$product eq "" ? "" : "_$product"}].tcl

set_thread_count $::env(THREADS)

# Keep nets on a layer range. The place-and-route tool's hooks give the real command, and without them
# the routed-layout audit shows what the router did.
proc hold_net_layers {nets layers} {
    puts "warning: no hook keeps [llength $nets] nets on $layers"
}

# Options that let the detailed router take the given nets first and keep them to their guides' layers,
# from the hooks. Without them the router takes every net in its own order.
proc route_first_options {nets} {
    return {}
}

# Options that bound the skew of a clock tree, from the hooks. Without them the tree builder's own
# default holds.
proc clock_tree_limits {max_skew} {
    return {}
}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

proc load_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
    foreach lef $::block_lefs {
        read_lef $lef
    }
}

# Read the technology, cells and macros
proc load_libraries {} {
    load_lefs
    foreach lib $::env(PNR_LIBS_SS) {
        read_liberty $lib
    }
    foreach lib $::block_libs {
        read_liberty $lib
    }
}

# Read the technology, cells and macros with a slow (ss) and a fast (ff) corner. Blocks give their fast
# views in block_libs_ff where the level has any.
proc load_corner_libraries {} {
    load_lefs
    define_corners ss ff
    foreach lib $::env(PNR_LIBS_SS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(PNR_LIBS_FF) {
        read_liberty -corner ff $lib
    }
    foreach lib $::block_libs {
        read_liberty -corner ss $lib
    }
    if {[info exists ::block_libs_ff]} {
        foreach lib $::block_libs_ff {
            read_liberty -corner ff $lib
        }
    }
}

# Open a saved stage at both corners
proc load_stage_corners {odb} {
    load_corner_libraries
    read_db $odb
    read_sdc $::env(SDC_FILE)
    source $::platform_dir/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# Open a saved stage with its constraints and wire values
proc load_stage {odb} {
    load_libraries
    read_db $odb
    read_sdc $::env(SDC_FILE)
    source $::platform_dir/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

proc save_stage {name {def 0}} {
    write_db $name.odb
    if {$def} {
        write_def $name.def
    }
}

# Tie every supply pin, also of cells added since the last call
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Instances with five or more signal pins get one site of padding each side
proc pad_dense_cells {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || [$master getType] ne "CORE"} {
                continue
            }
            set pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr pins
                }
            }
            if {$pins >= 5} {
                lappend masters [$master getName]
            }
        }
    }
    set_placement_padding -masters $masters -left 1 -right 1
    return [llength $masters]
}

# Macros, by the hierarchical instance name of their wrapper
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Follow a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set iterm $input
    }
    return ""
}

proc report_stage_timing {file} {
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} >> $file
}

# Clock trunk nets: those driven by a clock port, and those driven by a clock buffer that feeds further
# buffers, clock gates or a block's clock pin. The routed-layout audit finds them the same way.
proc clock_trunk_nets {ports} {
    set block [ord::get_db_block]
    set trunk {}
    set visited [dict create]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [list [$bterm getNet] port]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net driver
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        set feeds_tree 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
                set feeds_tree 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {[string match ICG* $name] ? "gate" : "buffer"}]]
                    }
                }
            } elseif {[$master isBlock] && [[$iterm getMTerm] getName] in $ports} {
                set feeds_tree 1
            }
        }
        if {$driver eq "port" || ($driver eq "buffer" && $feeds_tree)} {
            lappend trunk $net
        }
    }
    return $trunk
}

# Worst setup and hold slack at each corner, and the SLVT share of the instances
proc report_corner_summary {file} {
    set out [open $file w]
    foreach corner [lmap corner [sta::corners] {$corner name}] {
        set line "$corner setup [format %.1f [worst_slack -max -corner $corner]] hold [format %.1f [worst_slack -min -corner $corner]]"
        puts $out $line
        puts "timing: $line"
    }
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set line "SLVT $slvt of $cells cells ([format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%)"
    puts $out $line
    puts "timing: $line"
    close $out
}

# Report scan_en at the shift rate. Sign-off holds it constant in both modes, so only the flow times its
# tree, against the ten-cycle multicycle of the flow's constraints.
proc report_scan_enable {file} {
    set port [get_ports scan_en]
    set worst_slew 0
    set worst_pin ""
    foreach pin [get_fanout -from $port] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    set report [open $file w]
    puts $report "scan_en endpoints: [llength [get_fanout -from $port -endpoints_only]]"
    puts $report [format "scan_en worst slew: %.1f ps at %s" $worst_slew $worst_pin]
    foreach {check corner} {max ss min ff} {
        # One path for each path group, so keep the worst
        set worst ""
        foreach path [find_timing_paths -from $port -path_delay $check -corner $corner] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        puts $report [format "scan_en %s slack at %s: %.1f ps to %s" [expr {$check eq "max" ? "setup" : "hold"}] \
            $corner [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
    close $report
}

# Count a trunk net's pieces off the clock layers beyond reach of its pins, the port's pins included
proc off_layer_pieces {net low_level high_level reach} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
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

# Route again, first and on their guides' layers, the trunk nets that the router took off the clock
# layers. The router makes a one-track jog of an M6 trunk through M5 and M4 where M6 is crowded, and a net
# routed ahead of the others keeps its layers and its spacing rule.
proc reroute_trunk_strays {trunk prefix} {
    lassign [split $::clock_layers -] low_layer high_layer
    set low_level [[[ord::get_db_tech] findLayer $low_layer] getRoutingLevel]
    set high_level [[[ord::get_db_tech] findLayer $high_layer] getRoutingLevel]
    set reach [[ord::get_db_tech] getDbUnitsPerMicron]
    set strays {}
    foreach net $trunk {
        if {[$net getWire] ne "NULL" && [off_layer_pieces $net $low_level $high_level $reach]} {
            lappend strays $net
        }
    }
    puts "$prefix: [llength $strays] trunk nets off $::clock_layers, routed again first: [lmap net $strays {$net getName}]"
    if {[llength $strays] == 0} {
        return
    }
    global_route -start_incremental
    foreach net $strays {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc ${prefix}_trunk_drc.rpt -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1] {*}[route_first_options [lmap net $strays {$net getName}]]
}
