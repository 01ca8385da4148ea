# Hand-off constraints of one mode, resolved on the routed layout

source $::env(FLOW_DIR)/common.tcl
set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)

# Read the slow corner and the routed layout, with the tree built, so that every port budget is resolved
# against the registers' mean clock arrival as sign-off times it
load_libraries
read_db $::env(VIEW_LAYOUT)
source $platform_dir/setRC.tcl
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the constraints as plain SDC, which needs none of the procedures that the source file calls
write_sdc -digits 4 $out/${design}_$mode.sdc
puts "views: $mode constraints written to ${design}_$mode.sdc"
