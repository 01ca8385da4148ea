# Top power grid

source $::env(FLOW_DIR)/common.tcl
load_stage 1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# Connect supplies, the slices' pins included
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset from the core edge to the centre of the first track at or after a distance
proc track_offset {layer_name distance {track 0}} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set edge [$::core yMin]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set edge [$::core xMin]
    }
    set want [expr {$edge + round($distance * $::dbu)}]
    set first [expr {$origin + (($want - $origin + $step - 1) / $step) * $step}]
    return [expr {($first + $track * [$layer getPitch] - $edge) / double($::dbu)}]
}

# Rails, M5 and M6 straps for the top's own cells, M7 bundles over everything, M8 and M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset [track_offset $strap_layer 1.0]
add_pdn_stripe -grid core -layer $spine_layer -width $spine_strap_width -spacing 1.0 -pitch 5.4 \
    -offset [track_offset $spine_layer $spine_strap_offset]

# Each bundle is three minimum-width wires on the free tracks between two reserved ones
set bundle_grid [$block findTrackGrid [$tech findLayer $bundle_layer]]
lassign [$bundle_grid getGridPatternX 0] bundle_origin
set group [expr {$reserved_every * [[$tech findLayer $bundle_layer] getPitch] / double($dbu)}]
set group_start [expr {ceil(([$core xMin] / double($dbu) + 1.0 - $bundle_origin / double($dbu)) / $group) * $group + $bundle_origin / double($dbu) - [$core xMin] / double($dbu)}]
foreach {net track} {VDD 0 VDD 1 VDD 2 VSS 4 VSS 5 VSS 6} {
    set offset [expr {$group_start + $track * [[$tech findLayer $bundle_layer] getPitch] / double($dbu)}]
    add_pdn_stripe -grid core -layer $bundle_layer -nets $net -width 0.032 -pitch $bundle_pitch -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing [expr {$m8_pitch / 2 - $upper_width}] \
    -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing [expr {$upper_pitch / 2 - $upper_width}] \
    -pitch $upper_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $spine_layer]

# Space the cuts above M6 as the rule deck wants
add_pdn_connect -grid core -layers [list $spine_layer $bundle_layer] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list $bundle_layer M8] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The slices' supply pins are their M6 bundles, joined from the M7 bundles above
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_design -halo {0 0 0 0}
add_pdn_connect -grid slices -layers [list M6 $bundle_layer] -cut_pitch {0.078 0.078}

pdngen

# Neighbouring bundle wires are one track apart, too close for cuts side by side, and pdngen draws only
# the outer two wires of each M7 bundle. Keep the cuts to the top's wide straps on those two wires, and
# the cuts to the slices' pins on the outer two wires of each pin bundle, which are the cuts with no other
# pin cut one track above or below on the same M7 wire. A rule by track number would lose half the cuts
# of the mirrored row, whose pin bundles sit one track higher on the top's M6 grid.
proc bundle_index {value origin pitch every} {
    return [expr {(($value - $origin) / $pitch) % $every}]
}
set m6_pitch [[$tech findLayer M6] getPitch]
set m7 [$tech findLayer $bundle_layer]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin
set removed 0
foreach net_name {VDD VSS} {
    set cuts {}
    set pin_cuts [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
                continue
            }
            if {[[$via getBottomLayer] getName] ni [list M6 $bundle_layer]} {
                continue
            }
            lappend cuts $box
            if {[[$via getBottomLayer] getName] eq "M6" && [[$via getBBox] dy] <= $m6_pitch} {
                dict set pin_cuts [join [$box getViaXY] ,] 1
            }
        }
    }
    foreach box $cuts {
        lassign [$box getViaXY] x y
        if {[dict exists $pin_cuts $x,$y]} {
            set keep [expr {![dict exists $pin_cuts $x,[expr {$y - $m6_pitch}]] || ![dict exists $pin_cuts $x,[expr {$y + $m6_pitch}]]}]
        } else {
            set keep [expr {[bundle_index $x $m7_origin [$m7 getPitch] $reserved_every] != 1}]
        }
        if {!$keep} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}

# Remove middle wires that kept no cut, over the channels
set dropped 0
foreach net_name {VDD VSS} {
    set wires {}
    set cuts {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {$bundle_layer in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                    lappend cuts [$box getViaXY]
                }
            } elseif {[[$box getTechLayer] getName] eq $bundle_layer} {
                lappend wires $box
            }
        }
    }
    foreach wire $wires {
        set touched 0
        foreach cut $cuts {
            lassign $cut x y
            if {$x >= [$wire xMin] && $x <= [$wire xMax] && $y >= [$wire yMin] && $y <= [$wire yMax]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            odb::dbSBox_destroy $wire
            incr dropped
        }
    }
}
puts "power: $removed cuts on neighbouring bundle wires removed, $dropped unjoined wire pieces removed"

# Check that no strap on the clock pins' layer runs within their clearance, where the trunk leaves them
set clearance [expr {round($clock_pin_clearance * $dbu)}]
foreach port {core_clk mgmt_clk} {
    set pin [[$block findBTerm $port] getBBox]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $clock_pin_layer} {
                    continue
                }
                if {[$box yMax] > [$pin yMin] - $clearance && [$box yMin] < [$pin yMax] + $clearance} {
                    error "$net_name strap on $clock_pin_layer at [expr {[$box yMin] / double($dbu)}] um lies within $clock_pin_clearance um of $port"
                }
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn 1
