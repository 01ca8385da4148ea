# Slice floorplan

source $::env(FLOW_DIR)/common.tcl
load_libraries
read_verilog $design.v
link_design $design
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
        set row_height [expr {[$found getHeight] / double($dbu)}]
        break
    }
}

# Size the core from the netlist
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [expr {[$master getWidth] / double($dbu)}]
        set macro_height [expr {[$master getHeight] / double($dbu)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

if {[info exists block_aspect]} {
    # Give the die the shape that makes the block of eight slices block_aspect to one. With the top's
    # channels and margins that is a die width of die_width_ratio times its height plus die_width_offset.
    set margin_x [expr {2 * $die_margin_x}]
    set margin_y [expr {2 * $die_margin_y}]
    set linear [expr {$die_width_ratio * $margin_y + $die_width_offset - $margin_x}]
    set sized_height [expr {(-$linear + sqrt($linear * $linear + 4 * $die_width_ratio * $core_area)) / (2 * $die_width_ratio)}]
    set core_rows [expr {int(round($sized_height / $row_height))}]
    set core_height [expr {$core_rows * $row_height}]
    set sized_sites [expr {int(ceil($core_area / $core_height / $site_width))}]
    set core_sites [expr {[info exists frozen_core_sites] ? $frozen_core_sites : $sized_sites}]
    if {[info exists frozen_core_rows]} {
        set core_rows $frozen_core_rows
        set core_height [expr {$core_rows * $row_height}]
    }
} else {
    # Two macros stacked, with a band of full rows under them for the port logic and taps
    set core_rows [expr {int(ceil((2 * $macro_height + $macro_free_band) / $row_height))}]
    set core_height [expr {$core_rows * $row_height}]
    set sized_sites [expr {int(ceil($core_area / $core_height / $site_width))}]
    set core_sites $frozen_core_sites
}
set core_width [expr {$core_sites * $site_width}]
puts "floorplan: the netlist asks for $sized_sites sites at [expr {round(100 * $core_utilization)}]%, the frozen outline has $core_sites"
puts "floorplan: starting utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# Make routing tracks, then keep one track in four free on the reserved layer
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/reserve_tracks.tcl

# Place macros by the data flow
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Snap to the site grid across and to the M4 pitch upward, so the macro pins sit on tracks
proc snap_x {x} {
    global core_lx site_width
    return [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
}
proc snap_y {y} {
    return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# Stacked macros keep a gap, because one macro's M4 obstruction reaches its top edge and the next one's
# M4 ground rail starts 48 nm above its bottom edge
proc place_stack {insts x orient} {
    global core_uy macro_height macro_stack_gap
    set y [snap_y [expr {$core_uy - $macro_height}]]
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list [snap_x $x] $y] -orientation $orient
        set y [snap_y [expr {$y - $macro_height - $macro_stack_gap}]]
    }
}

if {[info exists macro_columns]} {
    source $flow_dir/$macro_columns
} else {
    set arrival [find_macros {u_arr\d}]
    set departure [find_macros {u_dep\d}]
    set drop [find_macros {u_dp\d}]
    if {[llength $arrival] != 4 || [llength $departure] != 4 || [llength $drop] != 2} {
        error "expected 4 arrival, 4 departure and 2 drop-probability macros, found [llength $arrival], [llength $departure], [llength $drop]"
    }

    # Mirror the west stack of each quad, so that both stacks face the channel between them
    set quad_width [expr {2 * $macro_width + $quad_channel}]
    set west_x $core_lx
    set east_x [expr {$core_ux - $quad_width}]
    place_stack [lrange $arrival 0 1] $west_x MY
    place_stack [lrange $arrival 2 3] [expr {$west_x + $macro_width + $quad_channel}] R0
    place_stack [lrange $departure 0 1] $east_x MY
    place_stack [lrange $departure 2 3] [expr {$east_x + $macro_width + $quad_channel}] R0

    # Drop-probability stack between the quads, pins facing west to the verdict logic
    set gap_lx [expr {$west_x + $quad_width}]
    set gap_ux [expr {$east_x - $macro_width}]
    place_stack $drop [expr {$gap_lx + $dp_position * ($gap_ux - $gap_lx)}] R0
}

foreach inst [concat $arrival $departure $drop] {
    $inst setPlacementStatus FIRM
}

# Cut rows around the macros and place taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins, outer edge south and spine edge north, where release 1.2 placed them, so that the slice stays a
# drop-in replacement. The clock pin goes on the M5 track nearest the centre, inside the die edge.
set die_cx [expr {$die_width / 2}]
set clock_x [expr {0.012 + round(($die_cx - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$die_height - 0.042}]] -pin_size {0.024 0.084}
source $flow_dir/pin_table.tcl
place_pin_table $flow_dir/$pin_table

save_stage 1_floorplan 1
