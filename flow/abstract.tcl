# Block views for the level above

source $::env(FLOW_DIR)/common.tcl

# One corner a session, since a timing model written with several corners loaded takes the slow
# corner's clock-to-output at every corner
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set layout [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "final.odb"}]
load_lefs
foreach lib $::env(PNR_LIBS_[string toupper $corner]) {
    read_liberty $lib
}
foreach lib $::block_libs {
    read_liberty $lib
}
read_db $layout
set spef final_$corner.spef
set routed [file exists $spef]
if {$layout ne "final.odb"} {
    set routed 0
}

# Take sign-off's parasitics where VIEW_SPEF names them, for the views that the top's sign-off reads
if {[info exists ::env(VIEW_SPEF)]} {
    set spef $::env(VIEW_SPEF)
    set routed 1
}

# Time the views without the port driving cells, since write_timing_model would add the driver's delay to
# every arc and the top adds its own buffers
set source [open $::env(SDC_FILE)]
set filtered [open ${design}_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $filtered $line
    }
}
close $source
close $filtered

# Write the views of the functional mode as sign-off times it, with scan_en held low. Behind the tree the
# port budgets count from the registers' mean clock arrival.
set ::env(SIGNOFF_MODE) func
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc ${design}_views.sdc
source $platform_dir/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "views: $corner corner from $layout, [expr {$routed ? "parasitics of $spef" : "placement estimates"}]"

if {$corner eq "ss" && ![info exists ::env(VIEW_SPEF)]} {
    write_abstract_lef -bloat_occupied_layers $design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design ${design}_$corner.lib

# Guard every boundary arc of the view by VIEW_GUARD ps (1 by default, 0 for none). The model lumps each
# boundary net's inside part into a pin capacitance and times its arcs from the pin, which left the top up
# to 0.23 ps kinder than flat timing on release 1.1 (run flat_paths_01). Checks grow by the guard, late
# clock-to-output arcs get later and early ones earlier.
set guard [expr {[info exists ::env(VIEW_GUARD)] ? $::env(VIEW_GUARD) : 1.0}]

# Add shift to every number in the quoted strings of a Liberty line
proc shift_values {line shift} {
    set parts [split $line \"]
    for {set at 1} {$at < [llength $parts]} {incr at 2} {
        set numbers {}
        foreach value [split [lindex $parts $at] ,] {
            set value [format %.4f [expr {[string trim $value] + $shift}]]
            lappend numbers [string trimright [string trimright $value 0] .]
        }
        lset parts $at [join $numbers ,]
    }
    return [join $parts \"]
}

# One timing() group of the model: checks get larger, late arcs later and early arcs earlier. The model writes
# the early times of an arc in a group of its own, marked by an sdf_cond.
proc guard_group {lines guard countsName} {
    upvar $countsName counts
    set text [join $lines \n]
    if {![regexp {timing_type\s*:\s*(\w+)} $text -> type]} {
        return $lines
    }
    if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check]} {
        set tables {rise_constraint fall_constraint}
        set shift $guard
        set kind $check
    } elseif {$type in {rising_edge falling_edge}} {
        set tables {cell_rise cell_fall}
        set early [regexp {sdf_cond\s*:} $text]
        set shift [expr {$early ? -$guard : $guard}]
        set kind [expr {$early ? "early" : "late"}]
    } else {
        return $lines
    }
    dict incr counts $kind
    # Only the values of the tables named, from values( to its closing );
    set out {}
    set inside 0
    set values 0
    foreach line $lines {
        if {[regexp {^\s*(\w+)\s*\(} $line -> group] && $group in $tables} {
            set inside 1
        } elseif {$inside && [regexp {^\s*\}\s*$} $line]} {
            set inside 0
        }
        if {$inside && !$values && [regexp {^\s*values\s*\(} $line]} {
            set values 1
        }
        if {$values} {
            set line [shift_values $line $shift]
            if {[regexp {\)\s*;\s*$} $line]} {
                set values 0
            }
        }
        lappend out $line
    }
    return $out
}

proc guard_view {file guard} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set counts [dict create setup 0 hold 0 late 0 early 0]
    set out {}
    set group {}
    foreach line $lines {
        if {![llength $group] && [regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {[llength $group]} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                lappend out {*}[guard_group $group $guard counts]
                set group {}
            }
            continue
        }
        lappend out $line
    }
    # A clocked output needs its late and its early group, or the guard would move one group for both checks
    if {[dict get $counts setup] == 0 || [dict get $counts late] == 0 || [dict get $counts late] != [dict get $counts early]} {
        error "views: the setup checks and the late and early clock-to-output arcs to guard in $file do not match ($counts)"
    }
    set out [linsert $out 1 "/* Boundary guard of flow/abstract.tcl: checks +$guard ps, late arcs +$guard ps, early arcs -$guard ps. */"]
    set file_out [open $file w]
    puts -nonewline $file_out [join $out \n]
    close $file_out
    return $counts
}

if {$guard != 0} {
    if {[regexp {timing_type\s*:\s*combinational} [read [set probe [open ${design}_$corner.lib]]]]} {
        puts "views: warning: the view has combinational arcs, which the guard leaves as written"
    }
    close $probe
    set counts [guard_view ${design}_$corner.lib $guard]
    puts "views: guard of $guard ps on [dict get $counts setup] setup and [dict get $counts hold] hold checks,\
        [dict get $counts late] late and [dict get $counts early] early clock-to-output arcs"
}
