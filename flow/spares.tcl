# Spare cells

# Each group is one tie cell and the spare mix, placed at an anchor point and legalized with the rest.
# The logic spares are dont_touch, and so is the tie net. The spare flop stays free until its clock tree
# is built, because the tree builder stops on a dont_touch flop, and is held from then on.
proc spare_anchor_of_cells {patterns} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spares: no instance matches $patterns"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Move a point off the macros and into the core, to the nearest macro edge plus the given clearance
proc spare_clear_point {x y clearance} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
            $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
            set west [expr {[$box xMin] - $clearance}]
            set east [expr {[$box xMax] + $clearance}]
            set x [expr {$x - $west < $east - $x ? $west : $east}]
        }
    }
    set x [expr {max([$core xMin] + $clearance, min([$core xMax] - $clearance, $x))}]
    set y [expr {max([$core yMin] + $clearance, min([$core yMax] - $clearance, $y))}]
    return [list $x $y]
}

proc add_spare_group {group x y} {
    set block [ord::get_db_block]
    set tie_master [[ord::get_db] findMaster $::spare_tie]
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_tie_lo]
    [$tie findITerm [lindex [spare_output_pins $tie_master] 0]] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set clock_net [[$block findBTerm $::spare_clock] getNet]
    set index 0
    foreach {master_name count} $::spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${group}_$index]
            incr index
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    [$inst findITerm [$mterm getName]] connect $clock_net
                } else {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {[$master findMTerm CLK] eq "NULL"} {
                $inst setDoNotTouch 1
            }
        }
    }
    $tie_net setDoNotTouch 1
    return [expr {$index + 1}]
}

proc spare_output_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Place every group of the level's plan
proc place_spares {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clearance [expr {round($::spare_clearance * $dbu)}]
    set cells 0
    set area 0
    foreach {group anchor offset} $::spare_groups {
        if {[lindex $anchor 0] eq "spine"} {
            lassign [spare_spine_point [lindex $anchor 1] [lindex $anchor 2]] x y
        } else {
            lassign [spare_anchor_of_cells $anchor] x y
        }
        set x [expr {$x + round([lindex $offset 0] * $dbu)}]
        set y [expr {$y + round([lindex $offset 1] * $dbu)}]
        lassign [spare_clear_point $x $y $clearance] x y
        incr cells [add_spare_group $group $x $y]
        puts [format "spares: %s at %.2f %.2f um" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
    }
    puts [format "spares: %d cells in %d groups, %.2f um2" $cells [expr {[llength $::spare_groups] / 3}] $area]
}

# A point on the spine between the two slice rows, at the given share of the die's width
proc spare_spine_point {position count} {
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
    set width [[$block getDieArea] xMax]
    return [list [expr {round($width * ($position + 0.5) / $count)}] [expr {($spine_low + $spine_high) / 2}]]
}

# Lock the spares where legalization put them, so that later repairs leave them in place
proc lock_spares {} {
    set locked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
    puts "spares: $locked cells locked"
}

# Hold the spare flops, once the clock tree has reached them
proc hold_spare_flops {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "spares: $held spare flops dont_touch"
}

# The port that a spare flop's clock pin is fed from. The top's trees hang the flops below trunk
# repeaters, tap buffers and delay chains, deeper than clock_source follows.
proc spare_clock_port {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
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
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Check the spares that a stage kept against the plan: each group whole, each spare of the master that
# the mix puts at its index, dont_touch, its inputs on its group's tie net and its outputs open. The
# spares that an ECO used, named in used, may have other connections.
proc count_spares {{used {}}} {
    set block [ord::get_db_block]
    set problems {}
    set planned {}
    foreach {group anchor offset} $::spare_groups {
        set tie_net [$block findNet ${group}_tie_lo]
        if {$tie_net eq "NULL"} {
            lappend problems "$group has no tie net ${group}_tie_lo"
        } elseif {![$tie_net isDoNotTouch]} {
            lappend problems "${group}_tie_lo is not dont_touch"
        }

        # List the group's cells in the order of the mix, the tie cell last
        set cells {}
        set index 0
        foreach {master_name count} $::spare_mix {
            for {set copy 0} {$copy < $count} {incr copy} {
                lappend cells ${group}_$index $master_name
                incr index
            }
        }
        lappend cells ${group}_tie $::spare_tie

        foreach {name master_name} $cells {
            lappend planned $name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend problems "$name ($master_name) is missing"
                continue
            }
            if {[[$inst getMaster] getName] ne $master_name} {
                lappend problems "$name is [[$inst getMaster] getName], the mix has $master_name"
            }
            if {![$inst isDoNotTouch]} {
                lappend problems "$name is not dont_touch"
            }
            if {$name in $used} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                set pin [[$iterm getMTerm] getName]
                if {$name eq "${group}_tie"} {
                    if {[$iterm isOutputSignal] && $net_name ne "${group}_tie_lo"} {
                        lappend problems "$name/$pin drives $net_name, not ${group}_tie_lo"
                    }
                } elseif {[$iterm isOutputSignal]} {
                    if {$net ne "NULL"} {
                        lappend problems "$name/$pin drives $net_name"
                    }
                } elseif {$pin eq "CLK"} {
                    if {[spare_clock_port $iterm] ne $::spare_clock} {
                        lappend problems "$name/CLK is on $net_name, not on the clock of $::spare_clock"
                    }
                } elseif {$net_name ne "${group}_tie_lo"} {
                    lappend problems "$name/$pin is on $net_name, not on ${group}_tie_lo"
                }
            }
        }
    }

    # Spares that the plan does not hold
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getName] ni $planned} {
            lappend problems "[$inst getName] is not in the plan"
        }
    }
    foreach name $used {
        if {$name ni $planned} {
            lappend problems "used spare $name is not in the plan"
        }
    }

    puts "spares: [llength $planned] cells planned in [expr {[llength $::spare_groups] / 3}] groups, [llength $used] used by an ECO"
    foreach problem [lrange $problems 0 39] {
        puts "spares: $problem"
    }
    if {[llength $problems] > 40} {
        puts "spares: ... and [expr {[llength $problems] - 40}] more"
    }
    if {[llength $problems]} {
        error "spares: [llength $problems] problems with the spare cells"
    }
    puts "spares: every spare kept as planned"
}
