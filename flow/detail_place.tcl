# Detailed placement with timing repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage 5_scan_stitch.odb

# Add the spare groups at their anchors, ahead of legalization
place_spares

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_dense_cells
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout, scan_en's tree among them, then setup
buffer_ports

# Fix the port buffers. Setup repair takes buffers out to shorten paths, and with the port buffer gone
# a port meets logic directly, as mgmt_in_data[30] did at the top.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "port buffers fixed: $port_buffers"

repair_design
repair_timing -setup -setup_margin 0
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose
lock_spares

estimate_parasitics -placement
report_stage_timing detail_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > detail_place_drv.rpt
report_design_area > detail_place_area.rpt

save_stage 6_detail_place 1
