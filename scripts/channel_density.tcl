# Cell density of the slice's macro channels

# Every gap between two macro columns, over the height of the shorter column, is a channel. Its density
# is the area of the standard cells placed in it over the area of its rows, so halos and cut rows count
# as full. CHECK_LAYOUT names the placed database, CHECK_TAG the report's name.
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set layout $::env(CHECK_LAYOUT)
set tag [setting CHECK_TAG channels]
if {![file exists $layout]} {
    puts "channels: no layout $layout"
    puts "channels: FAIL"
    exit 1
}
read_db $layout
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Group the macros into columns by their x extent
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $columns $key]} {
        lassign [dict get $columns $key] low high count
        dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}] [incr count]]
    } else {
        dict set columns $key [list [$box yMin] [$box yMax] 1]
    }
}
if {[dict size $columns] < 2} {
    puts "channels: fewer than two macro columns in $layout"
    puts "channels: FAIL"
    exit 1
}
set keys [lsort -integer -index 0 [dict keys $columns]]

# Collect the standard cells once, by their centres
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER ENDCAP CORE_WELLTAP}} {
        continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {double([$master getWidth]) * [$master getHeight]}]
}

set report [open $tag.rpt w]
puts $report "Channels of [$block getName] in [file tail $layout]"
puts $report [format "%-9s %9s %9s %9s %9s %11s %8s" channel x_low x_high y_low y_high cells_um2 density]
set index 0
for {set column 1} {$column < [llength $keys]} {incr column} {
    set west [lindex $keys [expr {$column - 1}]]
    set east [lindex $keys $column]
    set x_low [lindex $west 1]
    set x_high [lindex $east 0]
    if {$x_high - $x_low < 2 * $dbu} {
        continue
    }
    lassign [dict get $columns $west] west_low west_high
    lassign [dict get $columns $east] east_low east_high
    set y_low [expr {max($west_low, $east_low)}]
    set y_high [expr {min($west_high, $east_high)}]
    set area 0.0
    foreach {x y cell_area} $cells {
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
            set area [expr {$area + $cell_area}]
        }
    }
    set channel_area [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
    set line [format "%-9s %9.3f %9.3f %9.3f %9.3f %11.1f %7.1f%%" channel$index \
        [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
        [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}] \
        [expr {$area / ($dbu * $dbu)}] [expr {100 * $area / $channel_area}]]
    puts $report $line
    puts "channels: $line"
    incr index
}
close $report
if {$index == 0} {
    puts "channels: no channel of 2 um or more between the macro columns"
    puts "channels: FAIL"
    exit 1
}
puts "channels: $index channels, report in $tag.rpt"
