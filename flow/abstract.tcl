# Block views for the level above

source $::env(FLOW_DIR)/common.tcl

# One corner a session, since a timing model written with several corners loaded takes the slow
# corner's clock-to-output at every corner
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set layout [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "final.odb"}]
load_lefs
foreach lib $::env(PNR_LIBS_[string toupper $corner]) {
    read_liberty $lib
}
foreach lib $::block_libs {
    read_liberty $lib
}
read_db $layout
set routed [file exists final_$corner.spef]
if {$layout ne "final.odb"} {
    set routed 0
}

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

# Write the views of the functional mode as sign-off times it, with scan_en held low. Behind the tree the
# port budgets count from the registers' mean clock arrival.
set ::env(SIGNOFF_MODE) func
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc ${design}_views.sdc
source $platform_dir/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef final_$corner.spef
} else {
    estimate_parasitics -placement
}
puts "views: $corner corner from $layout, [expr {$routed ? "extracted parasitics" : "placement estimates"}]"

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design ${design}_$corner.lib
