# Slack across the slice boundaries: the top timed with the slice's timing views, as its sign-off times it
# (one corner a session, the top's netlist, SPEF and SDC, propagated clocks), against the flat timing of both
# levels, on every path that crosses a slice boundary. It fails where a view's slack exceeds the flat slack by
# more than the tolerance, or where the view misses a path that the flat timing has. It also writes the ten
# worst flat setup (SS) and hold (FF) paths, each with its slice and top parts.
#
# Inputs, from the environment as for scripts/flat_timing.tcl, each defaulting to the build:
#   SLICE_NETLIST, TOP_NETLIST, SLICE_SPEF_SS, SLICE_SPEF_FF, TOP_SPEF_SS, TOP_SPEF_FF, FLAT_SDC, PNR_LIBS_SS
#   SLICE_VIEWS           folder with the slice's SS and FF views (default build/slice, or build/PRODUCT/slice)
#   SLICE_DESIGN, TOP_DESIGN, PRODUCT   the product's level names and build folder (default release 2.0's)
#   BOUNDARY_TOLERANCE    in ps, default 0.5
#   BOUNDARY_REPORT       the report, default boundary_slack.rpt; a table of every item goes beside it (.tsv)
#   BOUNDARY_FLAT_BUDGETS "top" (default) or "all": with "all" the flat side's port budgets count from every
#                         register of the flat design, slices' too, as scripts/flat_timing.tcl did before
#                         runs/flat_paths_01.rst; for diagnosis only
#
# Run it from a work folder. It runs four sessions of its own program there, each with one corner and
# BOUNDARY_PART set: the flat design and the top with the views, at SS for setup and at FF for hold. Both
# sides are timed in the functional mode (SIGNOFF_MODE=func) that the views are written in, and in both the
# top's port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off,
# where the slices are macros. So the two sides differ only in how the slices are timed.
#
# Boundary items, each compared at SS setup and at FF hold:
#   in  SLICE/PIN          a slice input: the view's slack at the pin against the flat worst through it
#   out SLICE/PIN > END    a slice output with a top endpoint, or with the slice copy that the path enters

proc finish {failures message} {
    if {$failures} {
        puts "boundary: $message"
        puts "boundary: FAIL"
        exit 1
    }
    puts "boundary: PASS"
    exit 0
}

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
set views [setting SLICE_VIEWS $levels/slice]
set spefs [dict create \
    ss [list [setting SLICE_SPEF_SS $levels/slice/final_ss.spef] [setting TOP_SPEF_SS $levels/top/final_ss.spef]] \
    ff [list [setting SLICE_SPEF_FF $levels/slice/final_ff.spef] [setting TOP_SPEF_FF $levels/top/final_ff.spef]]]
set tolerance [expr {[info exists ::env(BOUNDARY_TOLERANCE)] ? $::env(BOUNDARY_TOLERANCE) : 0.5}]
set report [expr {[info exists ::env(BOUNDARY_REPORT)] ? $::env(BOUNDARY_REPORT) : "boundary_slack.rpt"}]
set part [expr {[info exists ::env(BOUNDARY_PART)] ? $::env(BOUNDARY_PART) : ""}]
set flat_budgets [expr {[info exists ::env(BOUNDARY_FLAT_BUDGETS)] ? $::env(BOUNDARY_FLAT_BUDGETS) : "top"}]
if {$flat_budgets ni {top all}} {
    puts "boundary: BOUNDARY_FLAT_BUDGETS is top or all, not $flat_budgets"
    puts "boundary: FAIL"
    exit 1
}
# Setup at the slow corner, hold at the fast one
set checks {ss max setup ff min hold}
# Paths kept for each boundary pin, one to each endpoint
set path_limit 100000

# The fast corner's libraries are the slow ones' twins, as in the flat timing
proc corner_libraries {corner} {
    set found {}
    foreach lib $::env(PNR_LIBS_SS) {
        lappend found [expr {$corner eq "ss" ? $lib : [string map {_SS_ _FF_} $lib]}]
    }
    return $found
}

# The slice copy that a pin or instance name lies in, or "" for the top
proc copy_of {name} {
    set head [lindex [split $name /] 0]
    if {$head in $::copies} {
        return $head
    }
    return ""
}

proc owner {name} {
    set copy [copy_of $name]
    return [expr {$copy eq "" ? "top" : $copy}]
}

proc is_clock_pin {pin} {
    if {[get_property $pin is_hierarchical]} {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net] {
                if {![get_property $other is_hierarchical] && [sta::is_clock $other]} {
                    return 1
                }
            }
        }
        return 0
    }
    return [sta::is_clock $pin]
}

# The data pins of every copy: {pin direction}
proc boundary_pins {} {
    set found {}
    foreach copy $::copies {
        foreach pin [get_pins $copy/*] {
            set direction [get_property $pin direction]
            if {$direction in {input output} && ![is_clock_pin $pin]} {
                lappend found [list [get_full_name $pin] $direction]
            }
        }
    }
    return $found
}

# Paths across each boundary pin: {item {slack start end}}, the worst of each item. In the flat design a
# slice pin is hierarchical and the paths run through it; with the view an input pin is an endpoint.
proc boundary_paths {corner side flat} {
    set found [dict create]
    foreach entry $::boundary {
        lassign $entry name direction
        set pin [get_pins $name]
        set selection [expr {$direction eq "input" && !$flat ? "-to" : "-through"}]
        foreach path [find_timing_paths -path_delay $side -corner $corner $selection $pin \
                          -group_path_count $::path_limit -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack] || abs($slack) > 1e9} {
                continue
            }
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            if {$direction eq "input"} {
                set item "in $name"
            } else {
                set copy [copy_of $end]
                set item "out $name > [expr {$copy eq "" ? $end : $copy}]"
            }
            if {![dict exists $found $item] || $slack < [lindex [dict get $found $item] 0]} {
                dict set found $item [list $slack $start $end]
            }
        }
    }
    return $found
}

# The SDC in the functional mode. The port budgets count from the top's own registers: in the flat design the
# slices' registers are hidden from the budget procedure while it runs, as the top's sign-off sees none. The
# installation's procedure takes them from all_registers, called from its own namespace in this program.
proc read_constraints {flat} {
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    set flat [expr {$flat && $::flat_budgets eq "top"}]
    if {$flat} {
        namespace eval ::clock_arrival {}
        proc ::clock_arrival::all_registers {args} {
            set found {}
            foreach pin [::all_registers {*}$args] {
                if {[copy_of [get_full_name $pin]] eq ""} {
                    lappend found $pin
                }
            }
            return $found
        }
    }
    set failed [catch {read_sdc $::sdc} message]
    # The register that the budgets count from, while the same registers are seen
    set reference none
    if {!$failed && [info commands ::at_mean_arrival] ne "" && [llength [get_clocks -quiet $::clock]]} {
        set words [at_mean_arrival $::clock]
        if {[set at [lsearch -exact $words -reference_pin]] >= 0} {
            set reference [get_full_name [lindex $words $at+1]]
        }
    }
    if {$flat} {
        rename ::clock_arrival::all_registers {}
    }
    if {$failed} {
        finish 1 "cannot read $::sdc: $message"
    }
    if {$flat && [copy_of $reference] ne ""} {
        finish 1 "the port budgets count from $reference, inside a slice, although its registers were hidden"
    }
    set_propagated_clock [all_clocks]
    return $reference
}

# The ten worst paths of a check, each split into the slice and top parts of its launch clock, data and
# capture clock. The timer's JSON report gives every point, in seconds.
proc json_paths {corner side} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -group_path_count 10 -endpoint_path_count 1 -format json
    }
    set paths {}
    set path {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^  "(\w+)": \[$} $line -> name]} {
            set section $name
            dict set path $section {}
        } elseif {[regexp {^  \],?$} $line]} {
            set section ""
        } elseif {$section ne "" && [regexp {^\s+"pin": "(.*)",?$} $line -> pin]} {
            set point $pin
        } elseif {$section ne "" && [regexp {^\s+"arrival": ([-+0-9.eE]+),?$} $line -> time]} {
            dict lappend path $section [list $point [expr {$time * 1e12}]]
        } elseif {$section eq "" && [regexp {^  "(\w+)": "(.*)",?$} $line -> key value]} {
            dict set path $key $value
        } elseif {$section eq "" && [regexp {^  "(\w+)": ([-+0-9.eE]+),?$} $line -> key value]} {
            dict set path $key [expr {$value * 1e12}]
            if {$key eq "slack"} {
                lappend paths [list $path [dict get $path slack]]
                set path {}
            }
        }
    }
    return [lrange [lsort -real -index 1 $paths] 0 9]
}

# The delay along points inside slice copies and in the top, each step counted where its pin lies
proc split_points {points from} {
    set slice 0.0
    set top 0.0
    set last $from
    foreach point $points {
        lassign $point pin time
        if {[copy_of $pin] ne ""} {
            set slice [expr {$slice + $time - $last}]
        } else {
            set top [expr {$top + $time - $last}]
        }
        set last $time
    }
    return [list $slice $top]
}

proc worst_lines {corner side} {
    set lines {}
    set rank 0
    foreach entry [json_paths $corner $side] {
        lassign $entry path slack
        set launch [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
        set data [dict get $path source_path]
        set capture [expr {[dict exists $path target_clock_path] ? [dict get $path target_clock_path] : {}}]
        lassign [split_points $launch 0.0] launch_slice launch_top
        set from [expr {[llength $launch] ? [lindex $launch end 1] : [lindex $data 0 1]}]
        lassign [split_points $data $from] data_slice data_top
        lassign [split_points $capture 0.0] capture_slice capture_top
        set start [dict get $path startpoint]
        set end [dict get $path endpoint]
        set crpr [expr {[dict exists $path crpr] ? abs([dict get $path crpr]) : 0.0}]
        # The library's setup or hold time, with the sign that report_checks gives it
        set margin [expr {[dict exists $path margin] ? [dict get $path margin] : 0.0}]
        if {$side eq "min"} {
            set margin [expr {-$margin}]
        }
        lappend lines [format "%-2d %8.2f  %-19s %7.1f %7.1f  %7.1f %7.1f  %7.1f %7.1f  %5.1f %6.1f  %s -> %s (%s)" \
            [incr rank] $slack "[owner $start] > [owner $end]" $launch_slice $launch_top $data_slice $data_top \
            $capture_slice $capture_top $crpr $margin $start $end [dict get $path path_group]]
    }
    return $lines
}

proc copies_of {design} {
    set found {}
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq $design} {
            lappend found [get_full_name $inst]
        }
    }
    return $found
}

# ---------------------------------------------------------------- one session: one side at one corner

if {$part ne ""} {
    lassign [split $part :] kind corner
    set side [dict get {ss max ff min} $corner]
    set flat [expr {$kind eq "flat"}]
    define_corners $corner
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
    lassign [dict get $spefs $corner] slice_spef top_spef
    if {$flat} {
        set linked [catch {
            read_verilog $slice_netlist
            read_verilog $top_netlist
            link_design $top_design
        } message]
    } else {
        read_liberty [file join $views ${slice_design}_$corner.lib]
        set linked [catch {
            read_verilog $top_netlist
            link_design $top_design
        } message]
    }
    if {$linked} {
        finish 1 "cannot link $top_design ($part): $message"
    }
    set copies [copies_of $slice_design]
    if {![llength $copies]} {
        finish 1 "$top_design has no instance of $slice_design ($part)"
    }
    if {[catch {
        if {$flat} {
            foreach copy $copies {
                read_spef -path $copy $slice_spef
            }
        }
        read_spef $top_spef
    } message]} {
        finish 1 "cannot read the $corner parasitics: $message"
    }
    set reference [read_constraints $flat]
    set boundary [boundary_pins]
    # Pins that nothing inside the slice reads or drives have no path through them
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 3440
    }
    set out [open boundary_$kind\_$corner.tsv w]
    puts $out [join [list reference $reference] \t]
    puts $out [join [list worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \t]
    dict for {item values} [boundary_paths $corner $side $flat] {
        puts $out [join [concat [list item $item] $values] \t]
    }
    if {$flat} {
        foreach line [worst_lines $corner $side] {
            puts $out [join [list path $line] \t]
        }
    }
    close $out
    puts "boundary: $part: [llength $boundary] boundary pins, port budgets from $reference"
    exit 0
}

# ---------------------------------------------------------------- the sessions

set missing {}
foreach path [concat $slice_netlist $top_netlist $sdc {*}[dict values $spefs]] {
    if {![file exists $path] || [file size $path] == 0} {
        lappend missing $path
    }
}
foreach corner {ss ff} {
    set view [file join $views ${slice_design}_$corner.lib]
    if {![file exists $view] || [file size $view] == 0} {
        lappend missing $view
    }
}
if {![info exists ::env(PNR_LIBS_SS)]} {
    lappend missing PNR_LIBS_SS
} else {
    foreach lib [corner_libraries ff] {
        if {![file exists $lib]} {
            lappend missing "fast-corner library $lib"
        }
    }
}
if {[llength $missing]} {
    finish 1 "input missing: [join $missing {, }]"
}

set started [clock seconds]
set program [info nameofexecutable]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set results [dict create]
foreach kind {flat view} {
    foreach {corner side check} $checks {
        set ::env(BOUNDARY_PART) $kind:$corner
        set log boundary_$kind\_$corner.log
        set table boundary_$kind\_$corner.tsv
        file delete -force $table
        set failed [catch {exec $program -no_splash -threads $threads -exit -log $log [info script] >@ stdout 2>@ stderr} message]
        unset ::env(BOUNDARY_PART)
        if {$failed || ![file exists $table]} {
            finish 1 "the $kind session at [string toupper $corner] failed: $message (see $log)"
        }
        set found [dict create items {} paths {}]
        set in [open $table]
        foreach line [split [read $in] \n] {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                reference { dict set found reference [lindex $fields 1] }
                worst { dict set found worst [lindex $fields 1] }
                item { dict set found items [lindex $fields 1] [lrange $fields 2 end] }
                path { dict lappend found paths [lindex $fields 1] }
            }
        }
        close $in
        dict set results $kind $check $found
    }
}

# ---------------------------------------------------------------- comparison

set failures 0
set rows {}
set summary {}
foreach {corner side check} $checks {
    set flat_items [dict get $results flat $check items]
    set view_items [dict get $results view $check items]
    set compared 0
    set over 0
    set missed 0
    set extra 0
    set largest ""
    foreach item [lsort -unique [concat [dict keys $flat_items] [dict keys $view_items]]] {
        set flat_slack ""
        set view_slack ""
        set flat_ends "-"
        set view_ends "-"
        if {[dict exists $flat_items $item]} {
            lassign [dict get $flat_items $item] flat_slack flat_start flat_end
            set flat_ends "$flat_start -> $flat_end"
        }
        if {[dict exists $view_items $item]} {
            lassign [dict get $view_items $item] view_slack view_start view_end
            set view_ends "$view_start -> $view_end"
        }
        if {$flat_slack eq ""} {
            # The view times a path that the flat design lacks: pessimism, not a failure
            incr extra
            lappend rows [list $check $item "" $view_slack "" view_only $flat_ends $view_ends]
            continue
        }
        if {$view_slack eq ""} {
            incr missed
            incr failures
            lappend rows [list $check $item $flat_slack "" "" missing $flat_ends $view_ends]
            continue
        }
        incr compared
        set gap [expr {$view_slack - $flat_slack}]
        if {$largest eq "" || $gap > [lindex $largest 0]} {
            set largest [list $gap $item $view_slack $flat_slack]
        }
        set verdict ok
        if {$gap > $tolerance} {
            set verdict FAIL
            incr over
            incr failures
        }
        lappend rows [list $check $item $flat_slack $view_slack $gap $verdict $flat_ends $view_ends]
    }
    set line [format "boundary: %s %s %s: %d items, %d with the view's slack over the flat by more than %.1f ps, %d missing from the view, %d only in it" \
        [expr {$over || $missed ? "FAIL" : "pass"}] $check $corner $compared $over $tolerance $missed $extra]
    if {$largest ne ""} {
        lassign $largest gap item view_slack flat_slack
        append line [format "; largest %+.2f ps at %s (view %.2f, flat %.2f)" $gap $item $view_slack $flat_slack]
    }
    puts $line
    lappend summary $line
    foreach kind {flat view} {
        set reference [dict get $results $kind $check reference]
        set references($kind,$check) $reference
    }
    if {$references(flat,$check) ne $references(view,$check)} {
        set line "boundary: note $check $corner: the port budgets count from $references(flat,$check) in the flat design and from $references(view,$check) with the views"
        puts $line
        lappend summary $line
    }
}

# Every item, the largest excess first within each check
set sorted [lsort -command {apply {{a b} {
    set order [string compare [lindex $b 0] [lindex $a 0]]
    if {$order} { return $order }
    set x [expr {[lindex $a 4] eq "" ? 1e9 : [lindex $a 4]}]
    set y [expr {[lindex $b 4] eq "" ? 1e9 : [lindex $b 4]}]
    expr {$x < $y ? 1 : ($x > $y ? -1 : 0)}
}}} $rows]
proc signed {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %+.2f $value]
}
proc ps {value} {
    if {$value eq ""} {
        return ""
    }
    return [format %.2f $value]
}
set table [open [file rootname $report].tsv w]
puts $table [join {check item flat_ps view_ps view_minus_flat_ps verdict flat_path view_path} \t]
foreach row $sorted {
    lassign $row check item flat_slack view_slack gap verdict flat_ends view_ends
    puts $table [join [list $check $item [ps $flat_slack] [ps $view_slack] [ps $gap] $verdict $flat_ends $view_ends] \t]
}
close $table

set out [open $report w]
puts $out "Boundary slack of $top_design: the top with the views in $views against the flat design, functional mode"
if {$flat_budgets ne "top"} {
    puts $out "Diagnosis: the flat side's port budgets count from every register of the flat design"
}
puts $out "Tolerance [format %.1f $tolerance] ps. Worst slack over all paths (ps):"
foreach {corner side check} $checks {
    puts $out [format "  %s %s: flat %.2f, top with the view %.2f; port budgets from %s (flat), %s (view)" $check \
        [string toupper $corner] [dict get $results flat $check worst] [dict get $results view $check worst] \
        $references(flat,$check) $references(view,$check)]
}
puts $out ""
foreach line $summary {
    puts $out $line
}
foreach {corner side check} $checks {
    puts $out ""
    puts $out "Ten worst flat $check paths at [string toupper $corner], in ps: each of the launch clock, the data and the capture clock"
    puts $out "split into its part inside slice copies and its part in the top"
    puts $out [format "%-2s %8s  %-19s %15s  %15s  %15s  %5s %6s  %s" "" slack "start > end" "launch clock" data \
        "capture clock" crpr check "startpoint -> endpoint (group)"]
    puts $out [format "%-2s %8s  %-19s %7s %7s  %7s %7s  %7s %7s" "" "" "" slice top slice top slice top]
    foreach line [dict get $results flat $check paths] {
        puts $out $line
    }
}
foreach check {setup hold} {
    puts $out ""
    puts $out "Boundary items at $check, the largest excess of the view's slack over the flat first (every item in [file tail [file rootname $report]].tsv)"
    puts $out [format "%9s %9s %8s  %-9s %s" flat view excess verdict item]
    set shown 0
    foreach row $sorted {
        lassign $row row_check item flat_slack view_slack gap verdict
        if {$row_check ne $check || $verdict eq "view_only"} {
            continue
        }
        if {[incr shown] > 25 && $verdict eq "ok"} {
            break
        }
        puts $out [format "%9s %9s %8s  %-9s %s" [ps $flat_slack] [ps $view_slack] [signed $gap] \
            $verdict $item]
    }
}
close $out
puts "boundary: wrote $report and [file rootname $report].tsv, [expr {[clock seconds] - $started}] s"

finish $failures "$failures boundary items where the view is kinder than the flat timing"
