# Reserved routing tracks

# Rebuild the reserved layer's grid without every fourth preferred-direction track. The router then
# leaves those tracks to the next level up, and the power bundles sit on the tracks that remain.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]

set along {}
set across {}
for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend [expr {$horizontal ? "across" : "along"}] [$grid getGridPatternX $i]
}
for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lappend [expr {$horizontal ? "along" : "across"}] [$grid getGridPatternY $i]
}
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]

foreach pattern $along {
    lassign $pattern origin count step
    for {set track 0} {$track < $reserved_every - 1} {incr track} {
        set start [expr {$origin + $track * $step}]
        set tracks [expr {($count - $track + $reserved_every - 1) / $reserved_every}]
        if {$horizontal} {
            $grid addGridPatternY $start $tracks [expr {$step * $reserved_every}]
        } else {
            $grid addGridPatternX $start $tracks [expr {$step * $reserved_every}]
        }
    }
}
foreach pattern $across {
    lassign $pattern origin count step
    if {$horizontal} {
        $grid addGridPatternX $origin $count $step
    } else {
        $grid addGridPatternY $origin $count $step
    }
}

# Remember the first reserved track for the power grid and the checks
lassign [lindex $along 0] reserved_origin reserved_count reserved_step
set reserved_first [expr {$reserved_origin + ($reserved_every - 1) * $reserved_step}]
puts "tracks: $reserved_layer track at [expr {$reserved_first / double([[ord::get_db_tech] getDbUnitsPerMicron])}] um and every ${reserved_every}th after it reserved"
