# Slice power grid

source $::env(FLOW_DIR)/common.tcl
load_stage 1_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Centre the straps on tracks. pdngen offsets count from the core edge to a strap's centre.
set core_lx [[$block getCoreArea] xMin]
set strap_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $strap_layer]]
lassign [$strap_grid getGridPatternX 0] strap_origin strap_count strap_step
set strap_start [expr {$strap_origin + (($core_lx + $dbu - $strap_origin + $strap_step - 1) / $strap_step) * $strap_step}]
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset [expr {($strap_start - $core_lx) / double($dbu)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# The macros' supply rails are on M4, under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers [list M4 $strap_layer] -max_rows 1

pdngen

# Trim the M4 pads of the macro vias. pdngen stretches each pad to the full 96 nm of the macro's rail,
# and the deck rejects an M4 shape whose height is an even multiple of the 24 nm minimum width, which
# the empty macro leaves standing alone in the GDS. One cut row with a 72 nm pad stays inside the rail.
set trimmed 0
set grazing_vias {}
foreach via [$block getVias] {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M4"} {
            set height [$box getDY]
        }
    }
    if {![info exists height] || $height % 48 != 0} {
        unset -nocomplain height
        continue
    }
    if {[$via hasParams]} {
        set params [$via getViaParams]
        $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] - 12}]
        $via setViaParams $params
        incr trimmed
    } else {
        lappend grazing_vias [$via getName]
    }
    puts "power: via [$via getName] had an M4 pad $height nm high"
    unset height
}

# Remove the fixed vias that pdngen drops where a strap only grazes a macro's rail end. Their M4 pad is
# 96 nm high too, and each rail keeps its vias under the straps that cross it fully.
set grazing 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [set via [$box getBlockVia]] ne "NULL" && [$via getName] in $grazing_vias} {
                odb::dbSBox_destroy $box
                incr grazing
            }
        }
    }
}
puts "power: $trimmed via definitions trimmed, $grazing grazing M4 to M5 vias removed"

# Remove the macro vias whose M4 pad ends within the deck's 40 nm M4 end spacing, and a margin, of a
# macro's side. The router reaches the macro's M4 pins from that side, and a wire end next to the pad
# breaks M4.S.2.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set reach [expr {round(0.1 * $dbu)}]
set edge_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            lassign [$box getViaXY] x y
            set pad_low $x
            set pad_high $x
            foreach via_box [$via getBoxes] {
                if {[[$via_box getTechLayer] getName] eq "M4"} {
                    set pad_low [expr {$x + [$via_box xMin]}]
                    set pad_high [expr {$x + [$via_box xMax]}]
                }
            }
            foreach macro $macro_boxes {
                if {$x < [$macro xMin] || $x > [$macro xMax] || $y < [$macro yMin] || $y > [$macro yMax]} {
                    continue
                }
                if {$pad_low - [$macro xMin] < $reach || [$macro xMax] - $pad_high < $reach} {
                    odb::dbSBox_destroy $box
                    incr edge_vias
                }
                break
            }
        }
    }
}
puts "power: $edge_vias macro vias next to a macro's side removed"

# M6 bundles, which are the block's supply pins
source $flow_dir/bundles.tcl
set bundles [draw_bundles $pin_layer $reserved_every [expr {round($bundle_pitch * $dbu)}] [expr {round($pin_piece * $dbu)}]]
set vias [join_bundles $bundles $pin_layer $strap_layer VIA56 60]
puts "power: [llength [dict get $bundles VDD]] VDD and [llength [dict get $bundles VSS]] VSS wires on $pin_layer, $vias vias to $strap_layer"
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn 1
