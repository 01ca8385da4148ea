# Detailed placement with timing repair

source $::env(FLOW_DIR)/common.tcl
load_stage 5_scan_stitch.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
pad_dense_cells
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout, scan_en's tree among them, then setup
buffer_ports
repair_design
repair_timing -setup -setup_margin 0
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing detail_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > detail_place_drv.rpt
report_design_area > detail_place_area.rpt

save_stage 6_detail_place 1
