# Hold at FF on given parasitics

# Print the verdict and exit
proc finish {failures message} {
    if {$failures} {
        puts "hold: $message"
        puts "hold: FAIL"
        exit 1
    }
    puts "hold: PASS"
    exit 0
}

# Take the inputs from the environment
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set level [setting HOLD_LEVEL slice]
set tag [setting HOLD_TAG $level]
set slice_netlist [setting HOLD_SLICE_NETLIST]
set slice_spef [setting HOLD_SLICE_SPEF]
set slice_view [setting HOLD_SLICE_VIEW]
set slice_design [setting SLICE_DESIGN aqm_slice]
set top_design [setting TOP_DESIGN aqm_top]
set slice_lef [setting HOLD_SLICE_LEF [file join [file dirname $slice_view] $slice_design.lef]]
set top_netlist [setting HOLD_TOP_NETLIST]
set top_spef [setting HOLD_TOP_SPEF]
set paths_reported [setting HOLD_PATHS 10]

switch -- $level {
    slice {
        set design $slice_design
        set sdc [setting HOLD_SDC $root/constraints/aqm_slice_func.sdc]
        set inputs [list $slice_netlist $slice_spef $sdc]
    }
    top {
        set design $top_design
        set sdc [setting HOLD_SDC $root/constraints/aqm_top_func.sdc]
        set inputs [list $top_netlist $top_spef $slice_view $slice_lef $sdc]
    }
    flat {
        set design $top_design
        set sdc [setting HOLD_SDC $root/constraints/aqm_top_func.sdc]
        set inputs [list $slice_netlist $slice_spef $top_netlist $top_spef $sdc]
    }
    default {
        finish 1 "HOLD_LEVEL must be slice, top or flat, not '$level'"
    }
}

# Stop on a missing input
set missing {}
foreach path $inputs {
    if {$path eq "" || ![file exists $path] || [file size $path] == 0} {
        lappend missing [expr {$path eq "" ? "(unset)" : $path}]
    }
}
foreach name [expr {$level eq "flat" ? {PNR_LIBS_FF} : {PNR_LIBS_FF TECH_LEF CELL_LEFS SRAM_LEF}}] {
    if {![info exists ::env($name)]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    finish 1 "input missing: [join $missing {, }]"
}
set used [dict get {slice {slice_spef} top {top_spef} flat {slice_spef top_spef}} $level]
puts "hold: $tag, $design at FF on [join [lmap name $used {set ::$name}] { and }]"

# Read the technology, the fast libraries and the design. The flat run reads no LEF, because linking
# into the layout database would flatten the slices and leave no instance for each copy's parasitics.
if {$level ne "flat"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
}
foreach lib $::env(PNR_LIBS_FF) {
    read_liberty $lib
}
if {$level eq "top"} {
    read_lef $slice_lef
    read_liberty $slice_view
}
if {[catch {
    if {$level eq "flat"} {
        read_verilog $slice_netlist
    }
    read_verilog [expr {$level eq "slice" ? $slice_netlist : $top_netlist}]
    link_design $design
} message]} {
    finish 1 "cannot link $design: $message"
}

# Give each copy of the slice its parasitics
set copies {}
if {$level eq "flat"} {
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq $slice_design} {
            lappend copies [get_full_name $inst]
        }
    }
    if {![llength $copies]} {
        finish 1 "$design has no instance of $slice_design"
    }
    puts "hold: [llength $copies] copies of $slice_design: [join $copies { }]"
}
proc read_parasitics {} {
    foreach copy $::copies {
        read_spef -path $copy $::slice_spef
    }
    read_spef [expr {$::level eq "slice" ? $::slice_spef : $::top_spef}]
}
if {[catch read_parasitics message]} {
    finish 1 "cannot read the parasitics: $message"
}

# Read the SDC in its functional sign-off mode, with scan_en held low. Flat, the slices' registers are
# hidden from the budget procedure while the SDC is read, as in flat_timing.tcl, so that the port budgets
# count from the top's own registers as in the top's sign-off.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {$level eq "flat"} {
    namespace eval ::clock_arrival {}
    proc ::clock_arrival::all_registers {args} {
        set found {}
        foreach pin [::all_registers {*}$args] {
            if {[lindex [split [get_full_name $pin] /] 0] ni $::copies} {
                lappend found $pin
            }
        }
        return $found
    }
}
set failed [catch {read_sdc $sdc} message]
if {[info commands ::clock_arrival::all_registers] ne ""} {
    rename ::clock_arrival::all_registers {}
}
if {$failed} {
    finish 1 "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# Read the parasitics again. The SDC's port budgets time the design once, and the nets keep the reduced
# model of that pass, which the SDC's own set_load on the outputs does not reach.
if {[catch read_parasitics message]} {
    finish 1 "cannot read the parasitics again: $message"
}

# Report worst and total negative slack
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set failing [sta::endpoint_violation_count min]
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -group_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}
set path [worst_path]
set startpoint [get_full_name [get_property $path startpoint]]
set endpoint [get_full_name [get_property $path endpoint]]
puts [format "hold: %s worst slack %.1f ps, total negative %.1f ps, %d failing endpoints" $tag $worst $total $failing]
puts "hold: $tag worst path $startpoint to $endpoint"

# Count endpoints near a miss
set near [setting HOLD_NEAR 10]
set close [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $near]
set to_macros 0
foreach path $close {
    if {[get_property [get_cells -of_objects [get_property $path endpoint]] ref_name] eq "fakeregfile_128x64"} {
        incr to_macros
    }
}
puts "hold: $tag [llength $close] endpoints within $near ps of a miss, $to_macros of them at macro pins"

# Find the worst hold into the macros
set macro_inputs {}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {rclk wclk}} {
            lappend macro_inputs $pin
        }
    }
}
if {[llength $macro_inputs]} {
    set path [worst_path -to $macro_inputs]
    puts [format "hold: %s worst at a macro input %.1f ps, %s to %s" $tag [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Write the worst paths
report_checks -path_delay min -group_path_count $paths_reported -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > hold_$tag.rpt
puts "hold: paths in [file normalize hold_$tag.rpt]"

if {$failing > 0} {
    finish 1 "$failing endpoints miss hold at FF"
}
finish 0 ""
