# Block views for the level above

source $::env(FLOW_DIR)/common.tcl
load_libraries
read_db 6_detail_place.odb

# Time the views without the port driving cells, since write_timing_model would add the driver's delay to
# every arc and the top adds its own buffers
set source [open $::env(SDC_FILE)]
set filtered [open ${design}_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $filtered $line
    }
}
close $source
close $filtered
# Write the views of the functional mode as sign-off times it, with scan_en held low
set ::env(SIGNOFF_MODE) func
read_sdc ${design}_views.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $design.lef
write_timing_model -library_name ${design}_ss -cell_name $design ${design}_ss.lib
