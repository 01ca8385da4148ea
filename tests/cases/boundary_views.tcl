# Write the views of the boundary slack case's slice (boundary_slice.v), one corner a session:
#   env VIEW_CORNER=ss|ff VIEW_CLOCK=propagated|ideal VIEW_OUT=folder, run by the place-and-route tool
# boundary_view/ holds the views with propagated clocks, boundary_kind_view/ those with the clock left ideal.
set here [file dirname [file normalize [info script]]]
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(PNR_LIBS_SS) {
    read_liberty [expr {$corner eq "ss" ? $lib : [string map {_SS_ _FF_} $lib]}]
}
read_verilog $here/boundary_slice.v
link_design aqm_slice
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_input_delay 500 -clock core_clk [get_ports d]
set_output_delay 500 -clock core_clk [get_ports q]
if {$::env(VIEW_CLOCK) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
read_spef $here/boundary_slice.spef
file mkdir $::env(VIEW_OUT)
write_timing_model -library_name aqm_slice_$corner -cell_name aqm_slice $::env(VIEW_OUT)/aqm_slice_$corner.lib
