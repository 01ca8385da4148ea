# Top clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold_budgets.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage_corners 6_detail_place.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_dense_cells
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# Add a clock buffer on a net at a point, with a new net of the given name on its output
proc add_clock_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_buf]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Find the slices' clock pins by column and the spine between the rows
set columns [dict create]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach slice [find_macros {^u_slice[0-9]+$}] {
    set pin [$slice findITerm $block_clock_pin]
    set box [$pin getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
    set outline [$slice getBBox]
    if {[$slice getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [$outline yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$outline yMin])}]
    }
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
    error "expected four slice columns, found [llength $column_xs]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_y [expr {(($spine_low + $spine_high) / 2 / $row_height) * $row_height}]
puts "clock: spine from [expr {$spine_low / double($dbu)}] to [expr {$spine_high / double($dbu)}] um, columns at [lmap x $column_xs {expr {$x / double($dbu)}}] um"

# Take every sink off the clock port
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set top_sinks {}
foreach iterm [$port_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend top_sinks $iterm
    }
    $iterm disconnect
}

# Run the trunk from the pin to the spine's centre with repeaters in equal steps
set pin_box [$port getBBox]
set pin_x [expr {[$pin_box xMax] + round($trunk_pin_offset * $dbu)}]
set centre_x [expr {([lindex $column_xs 0] + [lindex $column_xs 3]) / 2}]
set steps [expr {int(ceil(($centre_x - $pin_x) / ($trunk_step * $dbu)))}]
set net $port_net
for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$pin_x + $step * ($centre_x - $pin_x) / $steps}]
    set net [add_clock_buffer core_clk_trunk$step $trunk_buffer $x $spine_y $net]
}

# Split at the centre to the quarter points, and at each quarter point to the two columns. The column
# buffer drives the north and south slice, and a second buffer at the column taps the top's own sinks.
set tap_nets {}
set column_taps [dict create]
set gate_taps [dict create]
foreach side {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
    set quarter_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set quarter_net [add_clock_buffer core_clk_centre_$side $trunk_buffer $centre_x $spine_y $net]

    # The clock gates of each side get a tap of their own at the centre, ahead of the quarter and column
    # stages, since their registers see the clock a gate and a cluster driver later. It is keyed by the
    # side's first column.
    set gate_net [add_clock_buffer core_clk_gates_$side $trunk_buffer $centre_x $spine_y $net]
    lappend tap_nets [$gate_net getName]
    dict set gate_taps [lsearch $column_xs [lindex $pair 0]] $gate_net
    foreach column_x $pair {
        set column [lsearch $column_xs $column_x]
        set column_net [add_clock_buffer core_clk_quarter$column $trunk_buffer $quarter_x $spine_y $quarter_net]
        set slice_net [add_clock_buffer core_clk_column$column $trunk_buffer $column_x $spine_y $column_net]
        foreach pin [dict get $columns $column_x] {
            $pin connect $slice_net
        }
        set tap_net [add_clock_buffer core_clk_top$column $trunk_buffer $column_x $spine_y $column_net]
        lappend tap_nets [$tap_net getName]
        dict set column_taps $column $tap_net
    }
}

# Hang each top sink on the tap of the nearest column, the clock gates on its gate tap
foreach iterm $top_sinks {
    lassign [[$iterm getInst] getLocation] x y
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
        if {abs($x - [lindex $column_xs $column]) < abs($x - [lindex $column_xs $nearest])} {
            set nearest $column
        }
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect [dict get $gate_taps [expr {$nearest < 2 ? 0 : 2}]]
    } else {
        $iterm connect [dict get $column_taps $nearest]
    }
}

# The input pins on a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Give every clock gate of both clocks one level of cluster drivers, each for up to gate_cluster registers
# taken in order from west to east, so that gated branches carry the same single stage and the trunk
# ends at the gate
set gate_drivers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads [lsort -command {apply {{a b} {
        lassign [[$a getInst] getLocation] ax ay
        lassign [[$b getInst] getLocation] bx by
        expr {$ax != $bx ? $ax - $bx : $ay - $by}
    }}} [net_loads $gated]]
    set groups [expr {int(ceil([llength $loads] / double($gate_cluster)))}]
    set size [expr {int(ceil([llength $loads] / double(max($groups, 1))))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set output [add_clock_buffer clock_gate_cluster$gate_drivers $gate_buffer [expr {$sum_x / [llength $members]}] \
            [expr {$sum_y / [llength $members] / $row_height * $row_height}] $gated]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $output
        }
        incr gate_drivers
    }
}
puts "clock: $gate_drivers cluster drivers below the clock gates"

set trunk_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^core_clk_(trunk[0-9]+|centre_west|centre_east|quarter[0-9]|column[0-9]|top[0-9]|gates_west|gates_east)_buf$} [$inst getName]]} {
        lappend trunk_buffers $inst
    }
}
puts "clock: [llength $trunk_buffers] trunk buffers, $steps from the pin to the centre, [llength $top_sinks] top sinks on [llength $tap_nets] taps"

# Legalize the trunk, then hold it against later steps
connect_supplies
detailed_placement
foreach inst $trunk_buffers {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm Y] getNet]
    if {[$net getName] ni $tap_nets} {
        set_dont_touch [get_nets [$net getName]]
    }
}
set_dont_touch [get_nets core_clk]

# Build the top's own trees below the taps, and an ordinary tree for the management clock. With a list of
# nets the tree builder stops at each clock gate, whose cluster drivers are placed above.
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [concat $tap_nets mgmt_clk] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers {*}[clock_tree_limits $clock_max_skew]
connect_supplies
estimate_parasitics -placement

# Read the slice's internal insertion from its view, the clock pin's max_clock_tree_path, as a table of
# slews and delays
proc block_insertion_table {lib_file pin_name} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "no pin $pin_name in $lib_file"
    }
    set end [string first "pin(\"" $text [expr {$start + 1}]]
    set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $pin_text -> template values]} {
        return {{0.0} {0.0}}
    }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
        return [list {0.0} $values]
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        error "no template $template in $lib_file"
    }
    return [list [split [string map {" " ""} $index] ,] $values]
}

# Look a table up at a slew, linearly between its points and held at its ends
proc table_at {table slew} {
    lassign $table index values
    if {[llength $index] == 1 || $slew <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        if {$slew <= $x1} {
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

set insertion_table [block_insertion_table [lindex $block_libs 0] $block_clock_pin]
set slice_insertion [tcl::mathfunc::max {*}[lindex $insertion_table 1]]
puts "clock: slice insertion from its view up to [format %.1f $slice_insertion] ps"

# Mean late arrival at a set of clock pins, and at the registers behind them where they are block pins
proc mean_arrival {iterms {table {}}} {
    set sum 0.0
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        if {$table ne ""} {
            set sum [expr {$sum + [table_at $table [get_property $pin slew_max_rise]]}]
        }
    }
    return [expr {$sum / [llength $iterms]}]
}

# The register clock pins below a tap net, through the tree's buffers and the clock gates
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
                if {[$iterm getMTerm] ne [[$inst findITerm CLK] getMTerm]} {
                    continue
                }
                lappend queue [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Delay a tap by a chain of buffers between the tap buffer and the tree, which keeps its own balance
proc set_tap_delay {tap_net count} {
    set block [ord::get_db_block]
    set name [$tap_net getName]
    set chain {}
    while {[set inst [$block findInst ${name}_delay[llength $chain]_buf]] ne "NULL"} {
        lappend chain $inst
    }
    if {[llength $chain]} {
        set last_net [[[lindex $chain end] findITerm Y] getNet]
        set loads [net_loads $last_net]
        foreach inst $chain {
            set out [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        }
        foreach iterm $loads {
            $iterm connect $tap_net
        }
    }
    set loads [net_loads $tap_net]
    lassign [[[$tap_net getFirstOutput] getInst] getLocation] x y
    set net $tap_net
    for {set index 0} {$index < $count} {incr index} {
        set net [add_clock_buffer ${name}_delay$index $::delay_buffer $x $y $net]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# Delay each column's taps until their registers see the clock when the slices' registers do
set taps {}
dict for {column tap_net} $column_taps {
    lappend taps [list $column $tap_net]
}
dict for {column tap_net} $gate_taps {
    lappend taps [list $column $tap_net]
}
set tap_sinks [dict create]
set chains [dict create]
foreach tap $taps {
    lassign $tap column tap_net
    dict set tap_sinks [$tap_net getName] [tree_sinks $tap_net]
    dict set chains [$tap_net getName] 0
}
set rounds 4
if {$slice_insertion <= 0.0} {
    puts "clock: the slice's view has ideal clocks, so the taps get no delay"
    set rounds 0
}
for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach tap $taps {
        lassign $tap column tap_net
        set name [$tap_net getName]
        set sinks [dict get $tap_sinks $name]
        if {![llength $sinks]} {
            continue
        }
        set slice_arrival [mean_arrival [dict get $columns [lindex $column_xs $column]] $insertion_table]
        set top_arrival [mean_arrival $sinks]
        set count [dict get $chains $name]
        set wanted [expr {max(0, $count + int(round(($slice_arrival - $top_arrival) / $delay_stage)))}]
        if {$wanted > $delay_chain_limit} {
            error "$name would need $wanted delay buffers, more than $delay_chain_limit"
        }
        puts "clock: $name, slice registers at [format %.1f $slice_arrival] ps, top registers at [format %.1f $top_arrival] ps, delay chain $count -> $wanted"
        if {$wanted != $count} {
            set_tap_delay $tap_net $wanted
            dict set chains $name $wanted
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
    connect_supplies
    detailed_placement
    estimate_parasitics -placement
}
foreach inst [$block getInsts] {
    if {[regexp {^core_clk_(top[0-9]+|gates_west|gates_east)_delay[0-9]+_buf$} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Hold the spare flops now that the trees and delay chains reach them
hold_spare_flops

# Hold the trunk, from the pins to the cluster drivers, on the clock layers
set trunk [clock_trunk_nets {core_clk mgmt_clk}]
hold_net_layers [lmap net $trunk {$net getName}] $clock_layers
puts "clock: [llength $trunk] trunk nets held to $clock_layers"

# Give the trunk built here the double-spacing rule of the tree builder, which sets it only on the nets
# that it builds
set rules [lsort -unique [lmap name [concat $tap_nets mgmt_clk] {[$block findNet $name] getNonDefaultRule}]]
if {[llength $rules] != 1 || [lindex $rules 0] eq "NULL"} {
    error "expected one non-default rule on the roots of the built trees, found $rules"
}
set rule [lindex $rules 0]
set ruled 0
foreach net $trunk {
    if {[$net getNonDefaultRule] eq "NULL"} {
        $net setNonDefaultRule $rule
        incr ruled
    }
}
puts "clock: rule [$rule getName] given to $ruled of [llength $trunk] trunk nets"

# Read the constraints again so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > cts_skew.rpt
fast_corner_hold_budgets
report_clock_latency -include_internal_latency >> cts_skew.rpt
report_stage_timing cts_tree_timing.rpt

# Repair slew and load, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > cts_skew.rpt
report_clock_latency -include_internal_latency >> cts_skew.rpt
report_stage_timing cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > cts_drv.rpt
report_design_area > cts_area.rpt

save_stage 7_cts 1
