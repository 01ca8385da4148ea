# Hand-off parasitics and timing view at one corner

source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

# Read this corner alone. With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output.
load_lefs
foreach lib $::env(PNR_LIBS_[string toupper $corner]) {
    read_liberty $lib
}
foreach lib $block_libs {
    set view [string map [list _ss.lib _$corner.lib] $lib]
    if {![file exists $view]} {
        error "no $corner view of a block: $view"
    }
    read_liberty $view
}
read_db $::env(VIEW_LAYOUT)
source $platform_dir/setRC.tcl

# Extract as the top's final stage does. The kit has one set of rules, so every corner gets the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# Drop the port driving cells, which write_timing_model would add to every arc, and time the functional
# mode as sign-off does, with scan_en held low
set source [open $::env(SDC_FILE)]
set filtered [open ${design}_views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $filtered $line
    }
}
close $source
close $filtered
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc ${design}_views_$corner.sdc
set_propagated_clock [all_clocks]

# Report the registers' mean clock arrival, from which the port budgets count
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts "views: $corner $name mean register clock arrival [format %.1f [mean_clock_arrival $name]] ps"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
