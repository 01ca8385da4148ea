# Supply bundles on the reserved layer

# A bundle is three minimum-width wires on the free tracks between two reserved ones. pdngen inserts no
# via from a wide strap to a minimum-width wire, so the wires, their vias and the block pins are drawn here.

# Centres of the free tracks of one bundle, from the first free track of its group
proc bundle_tracks {grid_origin step every group} {
    set tracks {}
    for {set track 0} {$track < $every - 1} {incr track} {
        lappend tracks [expr {$grid_origin + ($group * $every + $track) * $step}]
    }
    return $tracks
}

# Draw VDD and VSS bundles on layer across the core, alternating, one pair each pitch (all in dbu)
proc draw_bundles {layer_name every pitch piece} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$horizontal} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set step [expr {$step / $every}]
    set width [$layer getWidth]
    set core [$block getCoreArea]
    if {$horizontal} {
        set low [$core yMin]
        set high [$core yMax]
        set along_low [$core xMin]
        set along_high [$core xMax]
    } else {
        set low [$core xMin]
        set high [$core xMax]
        set along_low [$core yMin]
        set along_high [$core yMax]
    }

    # Keep the first bundle one group inside the core, where the straps below reach it
    set low [expr {$low + $every * $step}]
    set groups_per_pitch [expr {$pitch / ($every * $step)}]
    set first_group [expr {($low - $origin + $every * $step - 1) / ($every * $step)}]
    set wires [dict create VDD {} VSS {}]
    for {set group $first_group} \
        {[lindex [bundle_tracks $origin $step $every [expr {$group + 1}]] end] + $width / 2 <= $high} \
        {incr group $groups_per_pitch} {
        dict lappend wires VDD {*}[bundle_tracks $origin $step $every $group]
        dict lappend wires VSS {*}[bundle_tracks $origin $step $every [expr {$group + 1}]]
    }

    dict for {net_name centres} $wires {
        set net [$block findNet $net_name]
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
        }
        $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        $bterm setSpecial
        set pin [odb::dbBPin_create $bterm]
        foreach centre $centres {
            set lo [expr {$centre - $width / 2}]
            set hi [expr {$centre + $width / 2}]
            if {$horizontal} {
                odb::dbSBox_create $swire $layer $along_low $lo $along_high $hi STRIPE
            } else {
                odb::dbSBox_create $swire $layer $lo $along_low $hi $along_high STRIPE
            }

            # Give the pin as short pieces of the wire. The drop analysis of the level above draws the
            # block's current at the middle of each pin shape, so whole-length shapes put it all in one
            # column. Each piece overlaps the next by one track, so that a wire crossing from above
            # always lands wholly on one piece.
            for {set start $along_low} {$start < $along_high} {incr start $piece} {
                set end [expr {min($start + $piece + $step, $along_high)}]
                if {$horizontal} {
                    odb::dbBox_create $pin $layer $start $lo $end $hi
                } else {
                    odb::dbBox_create $pin $layer $lo $start $hi $end
                }
            }
        }
        $pin setPlacementStatus FIRM
    }
    return $wires
}

# Join each bundle wire to the straps of its net on the layer below, with the cuts of one bundle
# staggered along the strap so that neighbouring cuts keep their spacing
proc join_bundles {wires layer_name strap_layer_name via_name stagger} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set via [$tech findVia $via_name]
    set count 0
    dict for {net_name centres} $wires {
        set net [$block findNet $net_name]
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer_name} {
                    lappend straps $box
                }
            }
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach strap $straps {
            if {$horizontal} {
                set middle [expr {([$strap xMin] + [$strap xMax]) / 2}]
                set span_low [$strap yMin]
                set span_high [$strap yMax]
            } else {
                set middle [expr {([$strap yMin] + [$strap yMax]) / 2}]
                set span_low [$strap xMin]
                set span_high [$strap xMax]
            }
            set index 0
            foreach centre $centres {
                set shift [expr {(($index % 3) - 1) * $stagger}]
                incr index
                if {$centre - 32 < $span_low || $centre + 32 > $span_high} {
                    continue
                }
                if {$horizontal} {
                    odb::dbSBox_create $swire $via [expr {$middle + $shift}] $centre STRIPE
                } else {
                    odb::dbSBox_create $swire $via $centre [expr {$middle + $shift}] STRIPE
                }
                incr count
            }
        }
    }
    return $count
}
