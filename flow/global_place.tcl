# Global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_scan_swap.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set padded [pad_dense_cells]
puts "placement: one site of padding each side on $padded masters with five or more signal pins"

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage_timing global_place_timing.rpt

save_stage 4_global_place 1
