# Cell counts of a synthesized netlist

source $::env(FLOW_DIR)/common.tcl
load_libraries
read_verilog $design.v
link_design $design

set counts [dict create logic_cells 0 flops 0 clock_gates 0 macros 0 buffers 0]
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(S?DFF|SDF)} $name]} {
        dict incr counts flops
    } else {
        dict incr counts logic_cells
        if {[regexp {^(BUF|INV|TIE)} $name]} {
            dict incr counts buffers
        }
    }
}
dict set counts cell_area_um2 [format %.1f $area]
set out [open ${design}_counts.txt w]
dict for {key value} $counts {
    puts $out "$key $value"
    puts "$key $value"
}
close $out
