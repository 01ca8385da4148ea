# Pins from a pin table

# Give every port that has no pin yet the one the table holds, then check that no signal port is left
# without a pin. Ports already placed by the floorplan are left as they are.
proc place_pin_table {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    if {![file exists $path]} {
        error "pins: no pin table $path"
    }
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    set placed 0
    set kept 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name in [file tail $path] is no port of [$block getName]"
        }
        if {[llength [$bterm getBPins]] > 0} {
            incr kept
            continue
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pins: no layer $layer_name for $name"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$bterm getBPins]] == 0} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "pins: [llength $missing] ports have no pin, among them [join [lrange $missing 0 4] {, }]"
    }
    puts "pins: $placed pins from [file tail $path], $kept placed by the floorplan"
}
