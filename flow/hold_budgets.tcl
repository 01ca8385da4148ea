# Hold budgets of the input ports at the fast corner, for the top's stages after the clock tree

# Sign-off times each corner in a session of its own, so that a port's budget counts from the register
# nearest that corner's mean clock arrival. A session with both corners takes one register for both, the
# one nearest the two means at once. On the derivative's top that register's fast-corner clock came 19 ps
# after that of the register nearest the fast corner's mean, so the input ports' hold read 19 ps better
# here than by the fast corner alone (run q768_first_pass_01). Where the level's settings set hold_budgets_at_fast_corner, count the inputs' hold
# budgets again from the register nearest the fast corner's mean, after the tree and once the wires are
# estimated or extracted, and take input_hold_margin (ps) off each, so that the repairs give the input
# ports that much more hold margin than the rest. Setup keeps the register that the constraints chose.
# Returns the number of port delays set again.
proc fast_corner_hold_budgets {} {
    if {![info exists ::hold_budgets_at_fast_corner] || !$::hold_budgets_at_fast_corner} {
        return 0
    }
    set references [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set mean [mean_clock_arrival $name ff]
        set head "($name ^) r "
        set best ""
        set best_gap 1e30
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
            set inst [$pin instance]
            if {[get_property $inst is_macro]} {
                continue
            }
            with_output_to_variable text [list report_arrival -scene ff -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                continue
            }
            set gap [expr {abs(($early + $late) / 2.0 - $mean)}]
            if {$gap < $best_gap} {
                set best_gap $gap
                set best $pin
            }
        }
        if {$best eq ""} {
            error "hold budgets: no register of $name has a fast-corner arrival"
        }
        dict set references $name $best
        puts [format "budgets: %s inputs' hold counts from %s, %.1f ps from the fast corner's mean of %.1f ps" \
            $name [get_full_name $best] $best_gap $mean]
    }
    # Every minimum input delay that counts from a register, as the constraints set it
    set written [file normalize budgets_before.sdc]
    write_sdc $written
    set channel [open $written]
    set lines [split [read $channel] \n]
    close $channel
    set count 0
    foreach line $lines {
        if {![string match "set_input_delay *" $line] || [string first " -min " $line] < 0} {
            continue
        }
        if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-min -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$} \
                $line -> value clock flags port]} {
            error "hold budgets: input delay not understood: $line"
        }
        if {![dict exists $references $clock]} {
            error "hold budgets: no reference register for $clock: $line"
        }
        set_input_delay [expr {$value - $::input_hold_margin}] -clock $clock {*}$flags -min -add_delay \
            -reference_pin [dict get $references $clock] [get_ports $port]
        incr count
    }
    if {!$count} {
        error "hold budgets: no minimum input delay that counts from a register"
    }
    puts "budgets: $count minimum input delays count from the fast corner's registers, $::input_hold_margin ps earlier"
    return $count
}
