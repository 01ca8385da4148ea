# Floorplan and scan target check

source $::env(FLOW_DIR)/common.tcl
set layout $::env(CHECK_LAYOUT)
load_libraries
if {[string match *.def $layout]} {
    read_def $layout
} else {
    read_db $layout
}
puts "check: $design, $layout"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc result {ok item detail} {
    if {$ok} {
        puts "check: pass $item ($detail)"
    } else {
        puts "check: FAIL $item ($detail)"
        incr ::failures
    }
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Utilization of cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / $core_area}]
if {$core_utilization > 0} {
    result [expr {$utilization >= $core_utilization - 0.02 && $utilization <= $core_utilization + 0.12}] utilization \
        "[format %.1f [expr {100 * $utilization}]]% against [format %.0f [expr {100 * $core_utilization}]]% at the floorplan"
} else {
    puts "check: skip utilization ([format %.1f [expr {100 * $utilization}]]%, the core is sized by its blocks)"
}

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? double($slvt) / $cells : 0}]
result [expr {$share <= $slvt_limit}] "SLVT share" "[format %.1f [expr {100 * $share}]]% of $cells cells, at most [format %.0f [expr {100 * $slvt_limit}]]%"

# Macro orientation and keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        result [expr {[$inst getOrient] in $macro_orientations}] "orientation [$inst getName]" [$inst getOrient]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
            [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            incr intruders
        }
    }
}
if {[info exists ::env(CHECK_GLOBAL)]} {
    puts "check: skip keep-outs (cells are not legalized after global placement; $intruders lie within [microns $halo] um of a macro)"
} else {
    result [expr {$intruders == 0}] keep-outs "$intruders cells within [microns $halo] um of a macro"
}

# Padding of pin-dense instances
proc signal_pins {master} {
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
    return $pins
}
if {[info exists ::env(CHECK_GLOBAL)]} {
    puts "check: skip padding (cells are not legalized after global placement)"
} else {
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
    result [expr {[llength $crowded] == 0}] padding "[llength $crowded] of $dense pin-dense instances lack a free site beside them[expr {[llength $crowded] ? ", such as [lrange $crowded 0 2]" : ""}]"
}

# Channels between blocks, the spine included
if {[info exists max_channel]} {
    set widest 0
    foreach macro $macros {
        set box [$macro getBBox]
        set right ""
        set above ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                set gap [expr {[$other_box xMin] - [$box xMax]}]
                if {$right eq "" || $gap < $right} {
                    set right $gap
                }
            }
            if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
                set gap [expr {[$other_box yMin] - [$box yMax]}]
                if {$above eq "" || $gap < $above} {
                    set above $gap
                }
            }
        }
        foreach gap [list $right $above] {
            if {$gap ne "" && $gap > $widest} {
                set widest $gap
            }
        }
    }
    result [expr {$widest <= round($max_channel * $dbu)}] channels "widest [microns $widest] um, at most $max_channel um"
}

# Pin sides
set die [$block getDieArea]
foreach {patterns side low high} $pin_sides {
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            switch $side {
                bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {$x - [$die xMin]}]}
                top {set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {$x - [$die xMin]}]}
                left {set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {$y - [$die yMin]}]}
                right {set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {$y - [$die yMin]}]}
            }
            set fraction [expr {$along / double($side in {bottom top} ? [$die dx] : [$die dy])}]
            if {!$on_edge || $fraction < $low || $fraction > $high} {
                lappend misplaced $name
            }
        }
    }
    result [expr {$count > 0 && [llength $misplaced] == 0}] "pins $patterns" \
        "$count on the $side edge between [expr {round(100 * $low)}]% and [expr {round(100 * $high)}]%[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
}

# Follow each scan chain from its input port, through repair buffers too
proc load_of {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$depth < 64 && [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set found [load_of [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
proc reaches_port {net port {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$depth < 64 && [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set expected 0
foreach {domain count} $scan_chains {
    incr expected $count
}
set chains 0
foreach port $chain_ports {
    set flop [load_of [[$block findBTerm $port] getNet]]
    if {$flop eq ""} {
        continue
    }
    incr chains
    set first $flop
    set length 0
    set last ""
    while {$flop ne "" && $length <= $max_chain_length} {
        incr length
        set last $flop
        set flop [load_of [[$flop findITerm QN] getNet]]
        if {$flop eq $first} {
            break
        }
    }
    result [expr {$length <= $max_chain_length}] "chain $port length" "$length flops, at most $max_chain_length"
    result [expr {![string match $sync_first_stage [$last getName]]}] "chain $port end" [$last getName]
    set out_port [string map {scan_in scan_out} $port]
    result [reaches_port [[$last findITerm QN] getNet] $out_port] "chain $port output" "last flop drives $out_port"
}
result [expr {$chains == $expected}] "chain count" "$chains stitched, $expected planned"

# One clock domain a chain
set crossings 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$si getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "QN"} {
            set from [clock_source [[$iterm getInst] findITerm CLK]]
            set to [clock_source [$inst findITerm CLK]]
            if {$from ne $to} {
                incr crossings
            }
        }
    }
}
result [expr {$crossings == 0}] "chain domains" "$crossings links between clock domains"

# Routing layers and the reserved track
set limits [open [file join $flow_dir .. signoff $design.limits.toml]]
regexp {top_layer *= *"(M[0-9])"} [read $limits] -> limits_top_layer
close $limits
set limits_signal_layers [string replace $signal_layers end-1 end $limits_top_layer]
result [expr {$signal_layers eq $limits_signal_layers}] "signal layers" "$signal_layers, the specification allows $limits_signal_layers"
result [expr {$clock_layers eq $planned_clock_layers}] "clock layers" $clock_layers
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
set pitch [$layer getPitch]
set gaps 0
for {set i 1} {$i < [llength $tracks]} {incr i} {
    if {[lindex $tracks $i] - [lindex $tracks [expr {$i - 1}]] > $pitch} {
        incr gaps
    }
}
set expected_gaps [expr {([llength $tracks] - 1) / ($reserved_every - 1)}]
result [expr {$gaps >= $expected_gaps - 1 && $gaps > 0}] "reserved $reserved_layer tracks" "$gaps tracks kept free among [llength $tracks]"

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
