# Flat timing and clock insertion across both levels

proc finish {failures message} {
    if {$failures} {
        puts "flat: $message"
        puts "flat: FAIL"
        exit 1
    }
    puts "flat: PASS"
    exit 0
}

# Take each level's final netlist and parasitics, unless the environment names others
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return [file join $::root $default]
}
# Level names and build folder of the product
set slice_design [expr {[info exists ::env(SLICE_DESIGN)] ? $::env(SLICE_DESIGN) : "aqm_slice"}]
set top_design [expr {[info exists ::env(TOP_DESIGN)] ? $::env(TOP_DESIGN) : "aqm_top"}]
set levels [expr {[info exists ::env(PRODUCT)] && $::env(PRODUCT) ne "" ? "build/$::env(PRODUCT)" : "build"}]
set clock core_clk
set slice_netlist [setting SLICE_NETLIST $levels/slice/final.v]
set top_netlist [setting TOP_NETLIST $levels/top/final.v]
set sdc [setting FLAT_SDC constraints/aqm_top_func.sdc]
set spefs [dict create \
    ss [list [setting SLICE_SPEF_SS $levels/slice/final_ss.spef] [setting TOP_SPEF_SS $levels/top/final_ss.spef]] \
    ff [list [setting SLICE_SPEF_FF $levels/slice/final_ff.spef] [setting TOP_SPEF_FF $levels/top/final_ff.spef]]]

# Core clock targets in ps, for insertion from the block pin to every flop and macro clock pin and for its spread
set insertion_limit 600.0
set skew_limit 100.0

set missing {}
foreach path [concat $slice_netlist $top_netlist $sdc {*}[dict values $spefs]] {
    if {![file exists $path] || [file size $path] == 0} {
        lappend missing $path
    }
}
if {![info exists ::env(PNR_LIBS_SS)]} {
    lappend missing PNR_LIBS_SS
}
if {[llength $missing]} {
    finish 1 "input missing: [join $missing {, }]"
}

# The fast corner's libraries are the slow ones' twins, and a macro with one view serves both
set libraries [dict create ss $::env(PNR_LIBS_SS) ff {}]
foreach lib $::env(PNR_LIBS_SS) {
    set twin [string map {_SS_ _FF_} $lib]
    if {![file exists $twin]} {
        finish 1 "input missing: fast-corner library $twin"
    }
    dict lappend libraries ff $twin
}
define_corners ss ff
dict for {corner files} $libraries {
    foreach lib $files {
        read_liberty -corner $corner $lib
    }
}

# Link the top with every copy of the slice as its netlist
if {[catch {
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design $top_design
} message]} {
    finish 1 "cannot link $top_design: $message"
}
set copies {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $slice_design} {
        lappend copies [get_full_name $inst]
    }
}
if {[llength $copies] == 0} {
    finish 1 "$top_design has no instance of $slice_design"
}
puts "flat: $top_design with [llength $copies] copies of $slice_design: [join $copies { }]"

dict for {corner files} $spefs {
    lassign $files slice_spef top_spef
    if {[catch {
        foreach copy $copies {
            read_spef -corner $corner -path $copy $slice_spef
        }
        read_spef -corner $corner $top_spef
    } message]} {
        finish 1 "cannot read the $corner parasitics: $message"
    }
}

# The SDC places port budgets at the mean clock arrival once the tree is built. That mean is the top's own
# registers', as in the top's sign-off, where the slices are macros, and in the hand-off notes. Seen flat, the
# slices' registers would pull the budgets onto a register inside one copy, and that copy's port paths would
# share its clock tree with them. So the slices' registers are hidden from the budget procedure while the SDC
# is read. The installation's procedure takes them from all_registers, called from its own namespace here.
set ::clock_tree_built 1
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
set failed [catch {read_sdc $sdc} message]
set reference ""
if {!$failed && [info commands ::at_mean_arrival] ne ""} {
    set words [at_mean_arrival $clock]
    if {[set at [lsearch -exact $words -reference_pin]] >= 0} {
        set reference [get_full_name [lindex $words $at+1]]
    }
}
rename ::clock_arrival::all_registers {}
if {$failed} {
    finish 1 "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
if {[lindex [split $reference /] 0] in $copies} {
    finish 1 "the port budgets count from $reference, inside a slice, although its registers were hidden"
}
if {$reference ne ""} {
    puts "flat: port budgets of $clock count from $reference"
}

set failures 0

# Setup and hold at both corners
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        set ok [expr {$worst >= 0}]
        if {!$ok} {
            incr failures
        }
        puts [format "flat: %s %s %s worst slack %.1f ps, total negative %.1f ps" \
            [expr {$ok ? "pass" : "FAIL"}] $check $corner $worst $total]
    }
}
foreach {corner side} {ss max ff min} {
    report_checks -path_delay $side -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > flat_[expr {$side eq "max" ? "setup" : "hold"}]_$corner.rpt
}

# Core clock sinks are register and macro clock pins, without clock gates and dividers
set sinks [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    set drives_clock 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            set drives_clock 1
        }
    }
    if {!$drives_clock} {
        dict set sinks [get_full_name $pin] $pin
    }
}
if {[dict size $sinks] == 0} {
    finish 1 "no $clock sink found"
}

set latest ""
set earliest ""
set unclocked 0
set inside 0
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
        continue
    }
    if {[lindex [split $name /] 0] in $copies} {
        incr inside
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list $name $arrival]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
        set earliest [list $name $arrival]
    }
}
set timed [expr {[dict size $sinks] - $unclocked}]
puts "flat: $clock reaches $timed sinks, $inside of them inside blocks, at the slow corner with derates"
if {$unclocked} {
    puts "flat: FAIL $unclocked $clock sinks have no clock arrival"
    incr failures
}
if {$timed} {
    lassign $latest late_pin late
    lassign $earliest early_pin early
    set skew [expr {$late - $early}]
    set ok [expr {$late <= $insertion_limit}]
    puts [format "flat: %s insertion %.1f ps at %s, at most %.0f ps" [expr {$ok ? "pass" : "FAIL"}] $late $late_pin $insertion_limit]
    if {!$ok} {
        incr failures
    }
    set ok [expr {$skew <= $skew_limit}]
    puts [format "flat: %s skew %.1f ps, from %.1f ps at %s, at most %.0f ps" \
        [expr {$ok ? "pass" : "FAIL"}] $skew $early $early_pin $skew_limit]
    if {!$ok} {
        incr failures
    }
}

finish $failures "$failures failed"
