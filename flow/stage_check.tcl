# Stage check after global placement and stitching

source $::env(FLOW_DIR)/common.tcl
load_stage 5_scan_stitch.odb

set block [ord::get_db_block]
set failures {}

# Every timing endpoint and port is constrained
with_output_to_variable setup_report {check_setup -verbose}
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: (.*)} $line -> message]} {
        lappend failures $message
    }
}

# Macros are placed inside the core, in a legal orientation, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend failures "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Every supply pin is on its supply net, and both nets form one connected grid. The cells are not
# legalized yet, so the grid is judged with the macros and taps alone.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid of $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "stage check: FAIL $failure"
    }
    error "stage check: [llength $failures] failures"
}
puts "stage check: pass"
set out [open stage_check.ok w]
puts $out pass
close $out
