# aqm_top scan shift constraints

# Both clocks shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mgmt_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hold scan_en high: every flop shifts
set_case_analysis 1 [get_ports scan_en]

# Bit 23 of every verdict is tied low inside the slice, whose view has no arc to it. Hold the slice pins
# at 0 so that the ports count as constants.
set_case_analysis 0 [get_pins {u_slice*/vrd_data[23]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# Pipe ports: descriptors in, ready and verdict out
set descriptor_inputs [get_ports {p*_enq_valid p*_enq_data[*] p*_deq_valid p*_deq_data[*]}]
set ready_outputs [get_ports {p*_enq_ready p*_deq_ready}]
set verdict_outputs [get_ports {p*_vrd_valid p*_vrd_data[*]}]
set_input_delay {*}$core_outside -max 450 $descriptor_inputs
set_input_delay {*}$core_outside -min 0 $descriptor_inputs
set_output_delay {*}$core_outside -max 450 $ready_outputs
set_output_delay {*}$core_outside -min 0 $ready_outputs
set_output_delay {*}$core_outside -max 400 $verdict_outputs
set_output_delay {*}$core_outside -min 0 $verdict_outputs

# Management ports
set mgmt_inputs [get_ports {mgmt_in_valid mgmt_in_data[*] mgmt_out_ready}]
set mgmt_outputs [get_ports {mgmt_in_ready mgmt_out_valid mgmt_out_data[*]}]
set_input_delay {*}$mgmt_outside -max 2000 $mgmt_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_outside -max 2000 $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs

# Scan ports: chains 0 to 34 shift on core_clk, chain 35 on mgmt_clk
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$mgmt_outside -max 2000 [get_ports {scan_in[35]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$mgmt_outside -max 2000 [get_ports {scan_out[35]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[35]}]

# The reset pins are asynchronous to both clocks and reach only synchronizers. Bound the wire to the first
# stage to one functional core period (909 ps), and check no hold there.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# core_clk and mgmt_clk are asynchronous. Paths between them cross in one of three ways:
#   - request and acknowledge levels of the reset handshake, single bits into two-stage synchronizers
#   - Gray-coded FIFO pointers, each bit into a two-stage synchronizer, where a push or pop changes one bit
#   - FIFO storage words, held stable after the write and read only from entries that the synchronized
#     write pointer shows as filled
# Bound each to one functional core period (909 ps) and check no hold across it. The bound keeps the skew
# between pointer bits under one core cycle, and lets a stored word settle well before the synchronized
# pointer allows it to be read.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
