# Slice routing blockages and wiring checks

# Keep via stacks off the macros' pin edge. A via from M5 down onto a macro pin, whose edge lies 48 nm
# from the ends of the macro's own M4 rails, breaks the M4 spacing and end-of-line rules with those rails,
# so the pins are reached along M4 from the channel instead. The blockages serve the router alone and
# are removed before a layout is written.
proc add_macro_pin_keepouts {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {round($::macro_pin_keepout * $dbu)}]
    set via_layer [[ord::get_db_tech] findLayer $::macro_pin_keepout_layer]
    set macros [find_macros .]
    foreach macro $macros {
        set low ""
        set high ""
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            if {$low eq "" || [$box xMin] < $low} {
                set low [$box xMin]
            }
            if {$high eq "" || [$box xMax] > $high} {
                set high [$box xMax]
            }
        }
        set outline [$macro getBBox]
        odb::dbObstruction_create $block $via_layer [expr {$low - $band}] [$outline yMin] [expr {$high + $band}] [$outline yMax]
    }
    puts "route: $::macro_pin_keepout_layer kept [format %.3f $::macro_pin_keepout] um clear of the pin edge of [llength $macros] macros"
    return [llength $macros]
}

proc remove_macro_pin_keepouts {} {
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $::macro_pin_keepout_layer} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    return $removed
}

# Every net's wires and vias as a sorted list of layer and box, by net name
proc wiring_snapshot {} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set items {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set layer [[$shape getTechVia] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                lappend items [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        dict set snapshot [$net getName] [lsort $items]
    }
    return $snapshot
}

# Nets whose wiring differs between two snapshots, those added or removed included
proc wiring_changes {before after} {
    set changed {}
    dict for {name items} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $items} {
            lappend changed $name
        }
    }
    dict for {name items} $after {
        if {![dict exists $before $name]} {
            lappend changed $name
        }
    }
    return [lsort $changed]
}

# Fail on a net whose wiring changed without being allowed to, and on a net listed to move that kept its
# wiring, since the list no longer describes the route. Returns the changed nets.
proc check_wiring {before after allowed {movable {}}} {
    set changed [wiring_changes $before $after]
    set strays {}
    foreach name $changed {
        if {$name ni $allowed && $name ni $movable} {
            lappend strays $name
        }
    }
    set unmoved {}
    foreach name $movable {
        if {$name ni $changed} {
            lappend unmoved $name
        }
    }
    puts "route: [llength $changed] nets with other wiring, [llength $strays] of them neither touched nor listed"
    foreach name $strays {
        puts "route: $name moved by the router"
    }
    if {[llength $strays]} {
        error "route: the router moved [llength $strays] nets that the edit did not touch"
    }
    if {[llength $unmoved]} {
        error "route: [llength $unmoved] nets listed to move kept their wiring: $unmoved"
    }
    return $changed
}

# Fail on any violation in a detailed router's report, and on a missing report
proc check_router_violations {report} {
    if {![file readable $report]} {
        error "route: no violation report $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "route: $count violations after detailed routing"
    if {$count} {
        error "route: the router left $count violations ($report)"
    }
}
