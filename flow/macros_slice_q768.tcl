# Slice macro columns of the 768-queue derivative

# Each bank's two macros form one column against the spine edge, the queues below 512 on top. Arrival and
# departure columns face their channels in pairs, and the drop-probability columns face the verdict
# channel on the west and the sweep channel on the east. Every other column stands back to back with
# its neighbour.
proc bank_column {lower upper} {
    set column [concat [find_macros "^$lower\\."] [find_macros "^$upper\\."]]
    if {[llength $column] != 2} {
        error "expected the macros of $lower and $upper, found [llength $column]"
    }
    return $column
}

set arrival {}
set departure {}
for {set bank 0} {$bank < 4} {incr bank} {
    lappend arrival [bank_column u_arr$bank "g_upper\\.g_records\\W+[expr {$bank + 4}]\\W+u_arr"]
    lappend departure [bank_column u_dep$bank "g_upper\\.g_records\\W+[expr {$bank + 4}]\\W+u_dep"]
}
set drop {}
for {set bank 0} {$bank < 2} {incr bank} {
    lappend drop [bank_column u_dp$bank "g_upper\\.g_probability\\W+[expr {$bank + 2}]\\W+u_dp"]
}

# Split the width left by the columns, the pair channels and the back-to-back gaps between the verdict
# and sweep channels
set used [expr {10 * $macro_width + 4 * $pair_channel + 3 * $back_gap}]
set middle_channel [expr {($core_ux - $core_lx - $used) / 2}]
if {$middle_channel < $pair_channel} {
    error "the verdict and sweep channels would be [format %.2f $middle_channel] um, narrower than the pair channels"
}
puts "floorplan: pair channels [format %.2f $pair_channel] um, verdict and sweep channels [format %.2f $middle_channel] um"

# Place the columns west to east. MY puts a macro's pin edge east, R0 west.
set plan [list \
    [lindex $arrival 0] MY $pair_channel \
    [lindex $arrival 1] R0 $back_gap \
    [lindex $arrival 2] MY $pair_channel \
    [lindex $arrival 3] R0 $middle_channel \
    [lindex $drop 0] R0 $back_gap \
    [lindex $drop 1] MY $middle_channel \
    [lindex $departure 0] MY $pair_channel \
    [lindex $departure 1] R0 $back_gap \
    [lindex $departure 2] MY $pair_channel \
    [lindex $departure 3] R0 0]
set x $core_lx
foreach {column orient space} $plan {
    place_stack $column $x $orient
    set x [expr {$x + $macro_width + $space}]
}
set arrival [concat {*}$arrival]
set departure [concat {*}$departure]
set drop [concat {*}$drop]
