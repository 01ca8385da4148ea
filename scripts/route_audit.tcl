# Routed layout audit

proc finish {failures message} {
    if {$failures} {
        puts "audit: $message"
        puts "audit: FAIL"
        exit 1
    }
    puts "audit: PASS"
    exit 0
}

foreach name {LEVEL FLOW_DIR CHECK_LAYOUT} {
    if {![info exists ::env($name)]} {
        finish 1 "$name is not set"
    }
}
if {![info exists ::env(SLICE_VIEWS)]} {
    set ::env(SLICE_VIEWS) ""
}
set level $::env(LEVEL)
set layout $::env(CHECK_LAYOUT)
set product [expr {[info exists ::env(PRODUCT)] ? $::env(PRODUCT) : ""}]
source $::env(FLOW_DIR)/settings_$level[expr {$product eq "" ? "" : "_$product"}].tcl

# Read the layout, with the views that a DEF needs
if {![file exists $layout] || [file size $layout] == 0} {
    finish 1 "missing or empty layout $layout"
}
if {[string match *.def $layout]} {
    foreach name {TECH_LEF CELL_LEFS SRAM_LEF} {
        if {![info exists ::env($name)]} {
            finish 1 "$name is not set"
        }
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF)] {
        read_lef $lef
    }
    foreach lef $block_lefs {
        if {[file exists $lef]} {
            read_lef $lef
        }
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    finish 1 "no design in $layout"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "audit: [$block getName], $layout"

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {box} {
    return "([microns [lindex $box 0]] [microns [lindex $box 1]]) ([microns [lindex $box 2]] [microns [lindex $box 3]])"
}

# List every metal box of a net's routing as {layer xMin yMin xMax yMax kind}, via enclosures included
proc wire_boxes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set boxes {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach via_shape [$via getBoxes] {
                set layer [$via_shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                lappend boxes [list [$layer getName] [expr {$x + [$via_shape xMin]}] [expr {$y + [$via_shape yMin]}] \
                    [expr {$x + [$via_shape xMax]}] [expr {$y + [$via_shape yMax]}] via]
            }
        } else {
            set layer [$shape getTechLayer]
            lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                [expr {[$shapes isPatch] ? "patch" : "wire"}]]
        }
    }
    return $boxes
}

set failures 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    finish 1 "no routed signal net in $layout"
}
puts "audit: $routed routed signal and clock nets"

# Clock trunk nets are driven by a clock port, or by a clock buffer whose loads include clock buffers,
# clock gates or a partition's clock pin
set clock_ports {}
foreach {domain count} $scan_chains {
    lappend clock_ports $domain
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
        lappend clock_ports [$bterm getName]
    }
}
set clock_ports [lsort -unique $clock_ports]

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc is_gate {inst} {
    return [regexp {^ICG} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

set trunk {}
set visited [dict create]
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getNet] port]
    }
}
if {[llength $queue] == 0} {
    finish 1 "none of the clock ports $clock_ports is in the layout"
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
        if {[is_buffer $inst]} {
            set feeds_tree 1
            set next [output_net $inst]
            if {$next ne ""} {
                lappend queue [list $next buffer]
            }
        } elseif {[is_gate $inst]} {
            set feeds_tree 1
            set next [output_net $inst]
            if {$next ne ""} {
                lappend queue [list $next gate]
            }
        } elseif {[$master isBlock] && [[$iterm getMTerm] getName] in $clock_ports} {
            set feeds_tree 1
        }
    }
    if {$driver eq "port" || ($driver eq "buffer" && $feeds_tree)} {
        lappend trunk $net
    }
}

# Pieces off the trunk layers are allowed only as pin access, within this reach of a pin of the net
set access_reach [expr {round(1.0 * $dbu)}]
lassign [split $clock_layers -] low_layer high_layer
set low_level [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
set off_layer 0
set trunk_length 0
set examples {}
foreach net $trunk {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach item [wire_boxes $net] {
        lassign $item layer_name x0 y0 x1 y1 kind
        set routing_level [[$tech findLayer $layer_name] getRoutingLevel]
        if {$routing_level >= $low_level && $routing_level <= $high_level} {
            if {$kind eq "wire"} {
                incr trunk_length [expr {max($x1 - $x0, $y1 - $y0)}]
            }
            continue
        }
        set near_pin 0
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$x0 >= $px0 - $access_reach && $x1 <= $px1 + $access_reach &&
                $y0 >= $py0 - $access_reach && $y1 <= $py1 + $access_reach} {
                set near_pin 1
                break
            }
        }
        if {!$near_pin} {
            incr off_layer
            if {[llength $examples] < 5} {
                lappend examples "[$net getName] $layer_name $kind [box_text [list $x0 $y0 $x1 $y1]]"
            }
        }
    }
}
puts "audit: [llength $trunk] clock trunk nets from [join $clock_ports {, }], [microns $trunk_length] um on $clock_layers"
foreach example $examples {
    puts "audit:   off the trunk layers: $example"
}
if {[llength $trunk] == 0} {
    puts "audit: FAIL clock trunk (no trunk net found)"
    incr failures
} elseif {$off_layer} {
    puts "audit: FAIL clock trunk ($off_layer pieces off $clock_layers beyond [microns $access_reach] um of a pin)"
    incr failures
} else {
    puts "audit: pass clock trunk (every piece on $clock_layers or at a pin)"
}

# Every trunk net carries the tree's non-default rule, whose spacing on each clock layer is at least
# clock_rule_spacing times the layer's own. A level whose settings give no such factor has no rule to keep.
if {![info exists clock_rule_spacing]} {
    puts "audit: trunk rule not required at this level (no clock_rule_spacing in its settings)"
} elseif {[llength $trunk]} {
    set unruled {}
    foreach net $trunk {
        set rule [$net getNonDefaultRule]
        set spaced 0
        if {$rule ne "NULL"} {
            foreach layer_rule [$rule getLayerRules] {
                set layer [$layer_rule getLayer]
                set routing_level [$layer getRoutingLevel]
                if {$routing_level >= $low_level && $routing_level <= $high_level &&
                    [$layer_rule getSpacing] >= $clock_rule_spacing * [$layer getSpacing]} {
                    incr spaced
                }
            }
        }
        if {$spaced < $high_level - $low_level + 1} {
            lappend unruled [$net getName]
        }
    }
    foreach name [lrange $unruled 0 4] {
        puts "audit:   without the tree's rule: $name"
    }
    if {[llength $unruled]} {
        puts "audit: FAIL trunk rule ([llength $unruled] of [llength $trunk] trunk nets without a rule of $clock_rule_spacing times the spacing on $clock_layers)"
        incr failures
    } else {
        puts "audit: pass trunk rule (every trunk net has a rule of $clock_rule_spacing times the spacing on $clock_layers)"
    }
}

# Reserved tracks are every reserved_every-th preferred-direction track of the reserved layer, counted
# from the first track of the layer's original grid, as the floorplan reserves them
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
    puts "audit: FAIL reserved tracks (no $reserved_layer track grid)"
    incr failures
} else {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set step ""
    for {set i 1} {$i < [llength $tracks]} {incr i} {
        set difference [expr {[lindex $tracks $i] - [lindex $tracks [expr {$i - 1}]]}]
        if {$step eq "" || $difference < $step} {
            set step $difference
        }
    }
    set first [expr {[lindex $tracks 0] + ($reserved_every - 1) * $step}]
    set period [expr {$reserved_every * $step}]
    set reserved_count [expr {([lindex $tracks end] - $first) / $period + 1}]
    set on_reserved 0
    set examples {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach item [wire_boxes $net] {
            lassign $item layer_name x0 y0 x1 y1 kind
            if {$layer_name ne $reserved_layer} {
                continue
            }
            set low [expr {$horizontal ? $y0 : $x0}]
            set high [expr {$horizontal ? $y1 : $x1}]
            set index [expr {max(0, int(ceil(($low - $first) / double($period))))}]
            set track [expr {$first + $index * $period}]
            if {$track <= $high} {
                incr on_reserved
                if {[llength $examples] < 5} {
                    lappend examples "[$net getName] $kind [box_text [list $x0 $y0 $x1 $y1]] on the track at [microns $track] um"
                }
            }
        }
    }
    puts "audit: $reserved_count reserved $reserved_layer tracks, one in $reserved_every from [microns $first] um, pitch [microns $step] um"
    foreach example $examples {
        puts "audit:   on a reserved track: $example"
    }
    if {$on_reserved} {
        puts "audit: FAIL reserved tracks ($on_reserved signal shapes on reserved $reserved_layer tracks)"
        incr failures
    } else {
        puts "audit: pass reserved tracks (no signal shape on a reserved $reserved_layer track)"
    }
}

# Padding leaves a free site on each side of every instance with five or more signal pins
proc signal_pins {master} {
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
    return $pins
}
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[signal_pins $master] >= 5}] [$inst getName]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set dense 0
set crowded {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] left right padded name
        if {!$padded} {
            continue
        }
        incr dense
        set before [lindex $cells [expr {$i - 1}]]
        set after [lindex $cells [expr {$i + 1}]]
        if {($i > 0 && $left - [lindex $before 1] < $site_width) || ($after ne "" && [lindex $after 0] - $right < $site_width)} {
            lappend crowded $name
        }
    }
}
if {$dense == 0} {
    puts "audit: FAIL padding (no instance with five or more signal pins found)"
    incr failures
} elseif {[llength $crowded]} {
    puts "audit: FAIL padding ([llength $crowded] of $dense pin-dense instances lack a free site beside them, such as [lrange $crowded 0 2])"
    incr failures
} else {
    puts "audit: pass padding ($dense pin-dense instances, each with a free site on both sides)"
}

finish $failures "$failures failed"
