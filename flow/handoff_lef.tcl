# Hand-off abstract with open reserved tracks

source $::env(FLOW_DIR)/common.tcl
set out $::env(VIEW_OUT)
load_lefs
read_db $::env(VIEW_LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Boxes of an area that no box of a list covers, as bands across the layer's direction, with equal bands
# joined. Boxes are {xMin yMin xMax yMax} in database units.
proc uncovered {area boxes horizontal} {
    if {!$horizontal} {
        set area [lmap index {1 0 3 2} {lindex $area $index}]
        set boxes [lmap box $boxes {lmap index {1 0 3 2} {lindex $box $index}}]
    }
    lassign $area left bottom right top
    set edges [list $bottom $top]
    set starts [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $left)}]
        set x1 [expr {min($x1, $right)}]
        set y0 [expr {max($y0, $bottom)}]
        set y1 [expr {min($y1, $top)}]
        if {$x0 >= $x1 || $y0 >= $y1} {
            continue
        }
        lappend edges $y0 $y1
        dict lappend starts $y0 [list $x0 $x1 $y1]
    }
    set edges [lsort -integer -unique $edges]
    set active {}
    set result {}
    set open {}
    set open_from $bottom
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set active [lsearch -all -inline -index 2 -integer -not -exact $active $low]
        if {[dict exists $starts $low]} {
            lappend active {*}[dict get $starts $low]
        }
        set free {}
        set reach $left
        foreach span [lsort -integer -index 0 $active] {
            lassign $span x0 x1
            if {$x0 > $reach} {
                lappend free [list $reach $x0]
            }
            set reach [expr {max($reach, $x1)}]
        }
        if {$reach < $right} {
            lappend free [list $reach $right]
        }
        if {$free ne $open} {
            foreach span $open {
                lappend result [list [lindex $span 0] $open_from [lindex $span 1] $low]
            }
            set open $free
            set open_from $low
        }
    }
    foreach span $open {
        lappend result [list [lindex $span 0] $open_from [lindex $span 1] $top]
    }
    if {!$horizontal} {
        set result [lmap box $result {lmap index {1 0 3 2} {lindex $box $index}}]
    }
    return $result
}

# Find the level's reserved tracks: every reserved_every-th track of the layer's original grid, counted from
# its first track, as the floorplan took them out. A channel keeps half a wire and the spacing clear on each
# side of the track, which is where the wires of the neighbouring tracks end.
set layer [$tech findLayer $reserved_layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set grid [$block findTrackGrid $layer]
set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach low [lrange $tracks 0 end-1] high [lrange $tracks 1 end] {
    set step [expr {min($step, $high - $low)}]
}
set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set channels [dict create]
set count 0
set period [expr {$reserved_every * $step}]
for {set track [expr {[lindex $tracks 0] + $period - $step}]} {$track <= [lindex $tracks end]} {incr track $period} {
    set low [expr {$track - $half}]
    set high [expr {$track + $half}]
    if {$horizontal} {
        dict lappend channels $reserved_layer [list [$die xMin] $low [$die xMax] $high]
    } else {
        dict lappend channels $reserved_layer [list $low [$die yMin] $high [$die yMax]]
    }
    incr count
}
puts "views: $count reserved $reserved_layer tracks of $design"

# Blockages of a hand-off LEF, by layer, in database units
proc lef_blockages {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set blockages [dict create]
    set in_blockage 0
    foreach line [split $text \n] {
        set words [string map {; ""} [string trim $line]]
        switch -regexp -- $words {
            {^OBS$} {set in_blockage 1}
            {^END$} {set in_blockage 0}
            {^LAYER } {set layer [lindex $words 1]}
            {^RECT } {
                if {$in_blockage} {
                    dict lappend blockages $layer [lmap value [lrange $words end-3 end] {expr {round($value * $::dbu)}}]
                }
            }
        }
    }
    return $blockages
}

# Pass the reserved tracks of inner blocks through. A block's channels are the gaps in the blockages of its
# hand-off LEF, on each routing layer that it blocks, placed as the block is.
set inner_lefs [expr {[info exists ::env(VIEW_BLOCK_LEFS)] ? $::env(VIEW_BLOCK_LEFS) : ""}]
foreach file $inner_lefs {
    set name [file rootname [file tail $file]]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no block $name in the layout for $file"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set placed 0
    dict for {layer_name boxes} [lef_blockages $file] {
        set block_layer [$tech findLayer $layer_name]
        if {$block_layer eq "NULL" || [$block_layer getType] ne "ROUTING"} {
            continue
        }
        set block_horizontal [expr {[$block_layer getDirection] eq "HORIZONTAL"}]
        set gaps [uncovered [list 0 0 $width $height] $boxes $block_horizontal]
        if {![llength $gaps]} {
            continue
        }
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} {
                continue
            }
            set origin [$inst getBBox]
            set x [$origin xMin]
            set y [$origin yMin]
            set orient [$inst getOrient]
            if {$orient ni {R0 MX MY R180}} {
                error "[$inst getName] is turned ($orient), which the channels do not follow"
            }
            foreach gap $gaps {
                lassign $gap x0 y0 x1 y1
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                dict lappend channels $layer_name [list [incr x0 $x] [incr y0 $y] [incr x1 $x] [incr y1 $y]]
            }
            incr placed
        }
        puts "views: [llength $gaps] $layer_name channels of $name over each of its instances"
    }
    if {!$placed} {
        error "$file opens no channel in $design"
    }
}

# Write the abstract with every layer in use blocked over the die, as the flow writes the slice's
write_abstract_lef -bloat_occupied_layers closed.lef
set channel [open closed.lef]
set closed [split [read $channel] \n]
close $channel

# Microns as the abstract gives them
proc microns {value} {
    set text [format %.4f [expr {$value / double($::dbu)}]]
    return [regsub {\.?0+$} $text ""]
}

# Open the channels, replacing the die-wide blockage of each layer that has any with the boxes around them
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]]
set die_text [list 0 0 [microns [$die dx]] [microns [$die dy]]]
set lines {}
set in_blockage 0
set layer_name ""
set opened {}
foreach line $closed {
    set words [string map {; ""} [string trim $line]]
    if {$words eq "OBS"} {
        set in_blockage 1
    } elseif {$words eq "END"} {
        set in_blockage 0
    } elseif {$in_blockage && [lindex $words 0] eq "LAYER"} {
        set layer_name [lindex $words 1]
    } elseif {$in_blockage && [lindex $words 0] eq "RECT" && [dict exists $channels $layer_name]} {
        if {[lrange $words 1 end] ne $die_text} {
            error "the $layer_name blockage of the abstract is not the die ([lrange $words 1 end])"
        }
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        set horizontal_layer [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
        set boxes [uncovered $die_box [dict get $channels $layer_name] $horizontal_layer]
        foreach box $boxes {
            set corners [lmap value $box offset $die_origin {microns [expr {$value - $offset}]}]
            lappend lines "${indent}RECT  $corners ;"
        }
        lappend opened $layer_name
        set gaps [llength [dict get $channels $layer_name]]
        puts "views: $layer_name blockage of $design in [llength $boxes] boxes around $gaps channels"
        continue
    }
    lappend lines $line
}
foreach layer_name [dict keys $channels] {
    if {$layer_name ni $opened} {
        error "the abstract has no die-wide $layer_name blockage to open"
    }
}
set channel [open $out/$design.lef w]
puts -nonewline $channel [join $lines \n]
close $channel

# Write the shapes as they are, for the check that no metal lies in a channel. Inner blocks take their
# hand-off abstracts under another name, because the copies in the layout block their channels.
foreach file $inner_lefs {
    set name [file rootname [file tail $file]]
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line "^(MACRO|END|  FOREIGN) $name\\y" $text "\\1 ${name}_handoff" text
    set channel [open ${name}_handoff.lef w]
    puts -nonewline $channel $text
    close $channel
    read_lef ${name}_handoff.lef
    set open_master [[ord::get_db] findMaster ${name}_handoff]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $name && ![$inst swapMaster $open_master]} {
            error "cannot give [$inst getName] the hand-off abstract of $name"
        }
    }
}
write_abstract_lef -bloat_factor 0 ${design}_shapes.lef
