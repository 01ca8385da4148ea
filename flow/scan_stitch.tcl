# Scan stitching by location

source $::env(FLOW_DIR)/common.tcl
load_stage 4_global_place.odb

set block [ord::get_db_block]

# Group the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "no clock port found for [$inst getName]"
    }
    dict lappend domains $source $inst
}

# Order one chain: bands of about ten rows, alternating direction, so each hop is short
proc serpentine {insts} {
    set band 2700
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Split a domain into vertical strips, west to east, one chain each
proc split_by_x {insts count} {
    set keyed [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set size [expr {([llength $sorted] + $count - 1) / $count}]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        lappend chains [serpentine [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]]
    }
    return $chains
}

# A chain must not end on a synchronizer's first stage, which would put the scan output behind a crossing
proc end_away_from_synchronizer {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![string match $::sync_first_stage [[lindex $chain $i] getName]]} {
            break
        }
    }
    if {$i < 0} {
        error "a chain holds only synchronizer first stages"
    }
    if {$i != $last} {
        set keep [lindex $chain $i]
        set chain [lreplace $chain $i $i]
        lappend chain $keep
    }
    return $chain
}

# Wire one chain from its scan input port through the flops to the buffer of its scan output port
proc stitch {chain index} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The port buffer of the scan output takes the last flop in place of its tie cell
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$index\] is not driven by a port buffer"
    }
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous

    # Remove a tie cell that no longer drives anything
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

set index 0
set report {}
foreach {domain count} $scan_chains {
    if {![dict exists $domains $domain]} {
        error "no scan flops on $domain"
    }
    foreach chain [split_by_x [dict get $domains $domain] $count] {
        if {[llength $chain] > $max_chain_length} {
            error "chain $index has [llength $chain] flops, above $max_chain_length"
        }
        set chain [end_away_from_synchronizer $chain]
        stitch $chain [expr {$scan_port_base + $index}]
        lappend report "chain [expr {$scan_port_base + $index}] $domain [llength $chain]"
        incr index
    }
    dict unset domains $domain
}
if {[dict size $domains]} {
    error "scan flops on clocks without chains: [dict keys $domains]"
}
foreach line $report {
    puts "scan: $line"
}
set out [open scan_chains.txt w]
puts $out [join $report \n]
close $out

save_stage 5_scan_stitch 1
