# Endpoints by cone, one level and corner a run

# Print the verdict and exit
proc finish {failures message} {
    if {$failures} {
        puts "cones: $message"
        puts "cones: FAIL"
        exit 1
    }
    puts "cones: done"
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
set level [setting CONES_LEVEL slice]
set corner [string toupper [setting CONES_CORNER SS]]
set tag [setting CONES_TAG "${level}_[string tolower $corner]"]
set slice_design [setting SLICE_DESIGN aqm_slice]
set top_design [setting TOP_DESIGN aqm_top]
set macro_masters [setting CONES_MACROS "fakeregfile_128x64 $slice_design"]

switch -- $corner {
    SS { set side max; set check setup; set libraries_name PNR_LIBS_SS }
    FF { set side min; set check hold; set libraries_name PNR_LIBS_FF }
    default { finish 1 "CONES_CORNER must be SS or FF, not '$corner'" }
}
set thresholds [lsort -real [setting CONES_THRESHOLDS 0]]
set limit [lindex $thresholds end]

set slice_netlist [setting SLICE_NETLIST]
set top_netlist [setting TOP_NETLIST]
set slice_spef [setting SLICE_SPEF_$corner]
set top_spef [setting TOP_SPEF_$corner]
set views [setting SLICE_VIEWS]
set slice_view [file join $views ${slice_design}_[string tolower $corner].lib]
set slice_lef [file join $views $slice_design.lef]

switch -- $level {
    slice {
        set design $slice_design
        set sdc [setting CONES_SDC $root/constraints/aqm_slice_func.sdc]
        set inputs [list $slice_netlist $slice_spef $sdc]
    }
    top {
        set design $top_design
        set sdc [setting CONES_SDC $root/constraints/aqm_top_func.sdc]
        set inputs [list $top_netlist $top_spef $slice_view $slice_lef $sdc]
    }
    flat {
        set design $top_design
        set sdc [setting CONES_SDC $root/constraints/aqm_top_func.sdc]
        set inputs [list $slice_netlist $slice_spef $top_netlist $top_spef $sdc]
    }
    default {
        finish 1 "CONES_LEVEL must be slice, top or flat, not '$level'"
    }
}

# Stop on a missing input
set missing {}
foreach path $inputs {
    if {$path eq "" || ![file exists $path] || [file size $path] == 0} {
        lappend missing [expr {$path eq "" ? "(unset)" : $path}]
    }
}
foreach name [expr {$level eq "flat" ? [list $libraries_name] : [list $libraries_name TECH_LEF CELL_LEFS SRAM_LEF]}] {
    if {![info exists ::env($name)]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    finish 1 "input missing: [join $missing {, }]"
}
set mode [setting SIGNOFF_MODE]
puts "cones: $tag, $design at $corner ($check), SIGNOFF_MODE [expr {$mode eq "" ? "unset, scan_en free" : "$mode, scan_en held by case analysis"}]"
puts "cones: thresholds [join $thresholds {, }] ps"

# Read the technology, libraries and design. The flat run reads no LEF, so that each slice copy stays an
# instance that its parasitics can be read into.
if {$level ne "flat"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
}
foreach lib $::env($libraries_name) {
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

# Find the slice copies
set copies {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $slice_design} {
        lappend copies [get_full_name $inst]
    }
}
if {$level ne "slice" && ![llength $copies]} {
    finish 1 "$design has no instance of $slice_design"
}

proc read_parasitics {} {
    if {$::level eq "flat"} {
        foreach copy $::copies {
            read_spef -path $copy $::slice_spef
        }
    }
    read_spef [expr {$::level eq "slice" ? $::slice_spef : $::top_spef}]
}
if {[catch read_parasitics message]} {
    finish 1 "cannot read the parasitics: $message"
}

# Read the SDC with the clock tree built. Flat, the slices' registers are hidden from the budget procedure
# while the SDC is read, as in flat_timing.tcl, so that the port budgets count from the top's own registers.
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
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
puts [format "cones: %s worst %s slack %.1f ps, total negative %.1f ps" $tag $check $worst $total]

# Name the cone of a pin: the register or macro without its bit indices, and a slice copy by its design
proc cone_of {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return [regsub -all {\[\d+\]} $name ""]
    }
    set parts [split $name /]
    set pin_name [lindex $parts end]
    set instance [join [lrange $parts 0 end-1] /]
    if {[lindex $parts 0] in $::copies} {
        set instance [join [concat $::slice_design [lrange $parts 1 end-1]] /]
    }
    regsub {\$_.*$} $instance "" instance
    set stem [regsub -all {\[\d+\]} $instance ""]
    if {[is_macro $pin]} {
        append stem /[regsub -all {\[\d+\]} $pin_name ""]
    }
    return $stem
}

# Tell macro pins and slice copies
proc is_macro {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters}
}

proc copy_of {pin} {
    set first [lindex [split [get_full_name $pin] /] 0]
    expr {$first in $::copies ? $first : ""}
}

# List every endpoint under the largest threshold
set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit]
set cones [dict create]
set table [open endpoints_$tag.tsv w]
puts $table [join {endpoint cone slack_ps startpoint} \t]
foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    set cone [cone_of $pin]
    puts $table [join [list [get_full_name $pin] $cone [format %.2f $slack] [get_full_name [get_property $end startpoint]]] \t]
    dict lappend cones $cone [list $slack $end]
}
close $table

# Give the launch and capture clock arrivals of a path from its report, each from its own edge: the
# launch clock at the line before the startpoint (before the external delay at an input port), the
# capture clock at the last clock line before the uncertainty, pessimism, check or external delay
proc clock_arrivals {text startpoint} {
    set launch ""
    set capture ""
    set edge 0.0
    set previous ""
    set section launch
    foreach line [split $text \n] {
        if {[string match "*data arrival time" $line]} {
            set section capture
            set previous ""
            continue
        }
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*?)\s*$} $line -> delay time rest]} {
            continue
        }
        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $rest]} {
            set edge $time
            set previous $time
            continue
        }
        if {$section eq "launch"} {
            if {$launch eq "" && [regexp {^[v^] (\S+)} $rest -> pin] && $pin eq $startpoint} {
                set launch [list [expr {$previous - $edge}] $previous]
            } elseif {![string match "*input external delay" $rest]} {
                set previous $time
            }
        } elseif {$capture eq ""} {
            if {[regexp {^([v^] |clock source latency|clock network delay)} $rest]} {
                set previous $time
            } elseif {$previous ne ""} {
                set capture [expr {$previous - $edge}]
            }
        }
    }
    return [list {*}$launch $capture]
}

# Split a path's data delay into cells and wires. The delay into an input pin or an output port is wire,
# the rest is cell delay, the launching cell's arc from its clock pin included.
proc path_details {end} {
    set startpoint [get_property $end startpoint]
    set endpoint [get_property $end endpoint]
    with_output_to_variable text {
        report_checks -path_delay $::side -through $startpoint -to $endpoint -format full_clock_expanded \
            -fields {input_pin} -digits 2
    }
    lassign [clock_arrivals $text [get_full_name $startpoint]] launch launch_time capture
    set points [get_property $end points]
    set arrival [sta::time_sta_ui [[lindex $points 0] arrival]]
    set cell 0.0
    set wire 0.0
    set depth 0
    if {![$startpoint is_top_level_port] && $launch ne ""} {
        set cell [expr {$arrival - $launch_time}]
    }
    foreach point [lrange $points 1 end] {
        set next [sta::time_sta_ui [$point arrival]]
        set pin [$point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $next - $arrival}]
        } else {
            set cell [expr {$cell + $next - $arrival}]
            incr depth
        }
        set arrival $next
    }
    set macro {}
    if {[is_macro $startpoint]} {
        lappend macro start
    }
    if {[is_macro $endpoint]} {
        lappend macro end
    }
    set crpr [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
    return [dict create text $text launch $launch capture $capture crpr $crpr cell $cell wire $wire depth $depth \
        macro [expr {[llength $macro] ? [join $macro " and "] : "-"}] \
        startpoint [get_full_name $startpoint] endpoint [get_full_name $endpoint]]
}

# Name the cause of a cone from its worst path, measured against the lowest threshold it misses. The clock
# is the cause where the skew against the check, less the pessimism credit, alone covers the shortfall (for
# setup the launch clock later than the capture clock, for hold the reverse), then a macro pin at either
# end, then wires that carry a third or more of the data delay, and otherwise the cells in the path.
proc cause_of {details slack} {
    foreach threshold $::thresholds {
        if {$slack < $threshold} {
            break
        }
    }
    set shortfall [expr {$threshold - $slack}]
    set launch [dict get $details launch]
    set capture [dict get $details capture]
    if {$launch ne "" && $capture ne ""} {
        set against [expr {($::check eq "setup" ? $launch - $capture : $capture - $launch) - [dict get $details crpr]}]
        if {$against >= $shortfall} {
            return "clock arrival"
        }
    }
    if {[dict get $details macro] ne "-"} {
        return "macro arc"
    }
    set data [expr {[dict get $details cell] + [dict get $details wire]}]
    if {$::check eq "setup" && $data > 0 && [dict get $details wire] >= $data / 3.0} {
        return wire
    }
    return [expr {$::check eq "setup" ? "logic depth" : "short path"}]
}

proc ps {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.1f $value]
}

# Count each cone's endpoints under each threshold, and the slice copies they lie in
set rows {}
dict for {cone members} $cones {
    set members [lsort -real -index 0 $members]
    set counts {}
    foreach threshold $thresholds {
        set under 0
        foreach member $members {
            if {[lindex $member 0] < $threshold} {
                incr under
            }
        }
        lappend counts $under
    }
    set copies_in {}
    foreach member $members {
        set copy [copy_of [get_property [lindex $member 1] endpoint]]
        if {$copy ne "" && $copy ni $copies_in} {
            lappend copies_in $copy
        }
    }
    lappend rows [list $cone {*}[lindex $members 0] $counts [llength $copies_in]]
}
set rows [lsort -real -index 1 $rows]
foreach threshold $thresholds {
    set at [lsearch -exact $thresholds $threshold]
    set endpoints 0
    set cone_count 0
    foreach row $rows {
        set under [lindex $row 3 $at]
        incr endpoints $under
        if {$under} {
            incr cone_count
        }
    }
    puts "cones: $tag $endpoints endpoints under $threshold ps in $cone_count cones"
}

# Describe the worst path of every cone
set table [open cones_$tag.tsv w]
puts $table [join [concat cone [lmap threshold $thresholds { list under_${threshold}_ps }] \
    {copies worst_ps data_ps cell_ps wire_ps depth launch_ps capture_ps launch_minus_capture_ps crpr_ps macro cause startpoint endpoint}] \t]
set report [open cones_$tag.rpt w]
puts $report "Endpoints of $design by cone ($level), $check at $corner, under [join $thresholds { and }] ps"
puts $report [format "Worst %s slack %.2f ps, total negative %.2f ps" $check $worst $total]
puts $report ""
puts $report [format "%-44s %11s %6s %8s %8s %8s %8s %5s %8s %8s %8s %6s  %-9s %s" cone under copies worst data cells \
    wires depth launch capture "l - c" crpr macro cause]
set paths {}
foreach row $rows {
    lassign $row cone slack end counts copy_count
    set details [path_details $end]
    set cause [cause_of $details $slack]
    dict with details {
        set difference [expr {$launch ne "" && $capture ne "" ? $launch - $capture : ""}]
        set data [expr {$cell + $wire}]
        puts [format "cones: %s %s: %s endpoints under %s ps, worst %.1f ps, data %.1f ps (cells %.1f, wires %.1f), depth %d, launch %s, capture %s, launch - capture %s ps, crpr %.1f ps, macro %s, cause %s" \
            $tag $cone [join $counts /] [join $thresholds /] $slack $data $cell $wire $depth [ps $launch] [ps $capture] \
            [ps $difference] $crpr $macro $cause]
        puts $report [format "%-44s %11s %6s %8.1f %8.1f %8.1f %8.1f %5d %8s %8s %8s %6.1f  %-9s %s" $cone [join $counts /] \
            [expr {$copy_count ? $copy_count : "-"}] $slack $data $cell $wire $depth [ps $launch] [ps $capture] \
            [ps $difference] $crpr $macro $cause]
        puts $table [join [list $cone {*}$counts $copy_count [format %.2f $slack] [format %.2f $data] [format %.2f $cell] \
            [format %.2f $wire] $depth [ps $launch] [ps $capture] [ps $difference] [format %.2f $crpr] $macro $cause \
            $startpoint $endpoint] \t]
        lappend paths "Cone $cone\n$text"
    }
}
close $table
puts $report ""
puts $report [join $paths \n]
close $report
puts "cones: wrote [file normalize cones_$tag.rpt], cones_$tag.tsv and endpoints_$tag.tsv"

finish 0 ""
