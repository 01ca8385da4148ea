# Macro arcs with and without the typical-view derate, one corner a session

set corner $::env(DERATE_CORNER)
set side [expr {$corner eq "SS" ? "max" : "min"}]
set libs [expr {$corner eq "SS" ? $::env(PNR_LIBS_SS) : $::env(PNR_LIBS_FF)}]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(SRAM_LEF)
foreach lib $libs { read_liberty $lib }
read_verilog $::env(DERATE_NETLIST)
link_design [expr {[info exists ::env(SLICE_DESIGN)] ? $::env(SLICE_DESIGN) : "aqm_slice"}]
read_spef $::env(DERATE_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(DERATE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DERATE_SPEF)

set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
puts "derate: [llength $macros] macros"
set clock_pins [get_pins -of_objects $macros -filter "name == rclk || name == wclk"]
set data_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {rclk wclk}} { lappend data_pins $pin }
}
puts "derate: [llength $data_pins] macro input pins"

proc worst {args} {
    set path ""
    foreach candidate [find_timing_paths -path_delay $::side -group_path_count 1 {*}$args] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    with_output_to_variable text { report_checks -path_delay $::side {*}$args -format full_clock_expanded -digits 1 -fields {input_pin} }
    set arc ""
    set check ""
    regexp {\n\s+([-\d.]+)\s+[-\d.]+ [v^] \S+/rdata_out\[\d+\] \(fakeregfile_128x64\)} $text -> arc
    regexp {\n\s+([-\d.]+)\s+[-\d.]+\s+library (?:setup|hold) time} $text -> check
    return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [format %.1f [get_property $path slack]] $arc $check $text $path]
}

foreach case {sdc removed} {
    if {$case eq "removed"} {
        # Back to the design-wide 5% and to the view's own checks, as if the macro's lines were left out
        set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeregfile_128x64]
        set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeregfile_128x64]
        set_timing_derate -early 1.00 -cell_check [get_lib_cells */fakeregfile_128x64]
        set_timing_derate -late 1.00 -cell_check [get_lib_cells */fakeregfile_128x64]
    }
    foreach {kind args} [list read [list -from $clock_pins] write [list -to $data_pins]] {
        lassign [worst {*}$args] start end slack arc check text
        puts "derate: $corner $case $kind start $start end $end slack $slack arc $arc check $check"
        set out [open ${corner}_${case}_${kind}.rpt w]
        puts $out $text
        close $out
    }
    set overall [lindex [worst] 6]
    puts "derate: $corner $case worst overall [format %.2f [get_property $overall slack]] [get_full_name [get_property $overall startpoint]] to [get_full_name [get_property $overall endpoint]]"
}
