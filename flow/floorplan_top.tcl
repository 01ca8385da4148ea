# Top floorplan

source $::env(FLOW_DIR)/common.tcl
load_libraries
read_verilog $design.v
link_design $design
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster $slice_design]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Two rows of four slices about the spine
set die_width [expr {2 * $edge_margin + 4 * $slice_width + 3 * $slice_channel}]
set die_height [expr {2 * $edge_margin + 2 * $slice_height + $spine_height}]
set die_width [expr {ceil($die_width / 0.192) * 0.192}]
puts "floorplan: slice [format %.3f $slice_width] x [format %.3f $slice_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Make routing tracks, then keep one track in four free on the reserved layer
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/reserve_tracks.tcl

# Place the slices: pipes 0 to 3 west to east in the south row, 4 to 7 mirrored in the north row, so
# every outer edge is on the block edge. Across, the slices sit on the M5 and M7 track grids. Upward,
# the south row sits on the M6 grid, and the north row where its mirrored M6 tracks meet the top's.
set m6_pitch 0.064
set m6_offset 0.016
set south_y [expr {ceil($edge_margin / $m6_pitch) * $m6_pitch}]
set north_y [expr {$edge_margin + $slice_height + $spine_height}]
set north_residue [expr {fmod(2 * $m6_offset - $slice_height, $m6_pitch) + $m6_pitch}]
set north_y [expr {floor(($north_y - $north_residue) / $m6_pitch) * $m6_pitch + $north_residue}]
set north_y [expr {round($north_y * $dbu) / double($dbu)}]
for {set pipe 0} {$pipe < 8} {incr pipe} {
    set column [expr {$pipe % 4}]
    set x [expr {$edge_margin + $column * ($slice_width + $slice_channel)}]
    set x [expr {round($x / 0.192) * 0.192}]
    if {$pipe < 4} {
        place_macro -macro_name u_slice$pipe -location [list $x $south_y] -orientation R0
    } else {
        place_macro -macro_name u_slice$pipe -location [list $x $north_y] -orientation MX
    }
    [$block findInst u_slice$pipe] setPlacementStatus FIRM
}

# Cut rows under the slices. The side halo also clears the channels between them, whose short rows
# would get no taps, so top cells sit in the spine and in the bands along the outer edges.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo

# Pipe pins sit on the block edge straight over the slice pins they feed
set pin_depth 0.084
for {set pipe 0} {$pipe < 8} {incr pipe} {
    set inst [$block findInst u_slice$pipe]
    set origin [$inst getBBox]
    foreach mterm [$slice_master getMTerms] {
        set name [$mterm getName]
        if {![regexp {^(enq|vrd|deq)_} $name]} {
            continue
        }
        set shape [$mterm getBBox]
        set x [expr {([$origin xMin] + ([$shape xMin] + [$shape xMax]) / 2) / double($dbu)}]
        set y [expr {$pipe < 4 ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
        place_pin -pin_name p${pipe}_$name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_depth]
    }
}

# Clock pins on the trunk's layer: core_clk on the M6 track through the middle of the trunk's row,
# mgmt_clk below it. The edge on either side of each is closed to other pins, so that the trunk keeps
# its double spacing from the pin on.
set spine_ly [expr {$south_y + $slice_height}]
set spine_uy $north_y
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set trunk_y [expr {floor(($spine_ly + $spine_uy) / 2 / $row_height) * $row_height + $row_height / 2}]
set core_clk_y [expr {round(($trunk_y - $m6_offset) / $m6_pitch) * $m6_pitch + $m6_offset}]
foreach {port y} [list core_clk $core_clk_y mgmt_clk [expr {$core_clk_y - $clock_pin_step}]] {
    place_pin -pin_name $port -layer $clock_pin_layer -location [list 0 $y] -force_to_die_boundary
    puts "floorplan: $port on $clock_pin_layer at [format %.3f $y] um"
}

# Resets, management and scan on the west edge at the spine, where release 1.2 placed them, so that the
# block stays a drop-in replacement
source $flow_dir/pin_table.tcl
place_pin_table $flow_dir/$pin_table

save_stage 1_floorplan 1
