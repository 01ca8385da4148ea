# aqm_slice scan shift constraints

# Core clock, shifting at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs take 10% either way in place of 5%, and its setup and
# hold checks are made 10% larger, since a cell-delay derate leaves checks as the view gives them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hold scan_en high: every flop shifts
set_case_analysis 1 [get_ports scan_en]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains, spine edge
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports keep their budgets
set outer_inputs [get_ports {enq_valid enq_data[*] deq_valid deq_data[*]}]
set outer_outputs [get_ports {enq_ready deq_ready vrd_valid vrd_data[*]}]
set spine_inputs [get_ports {core_rst_n cfg_req_* pool_term_* tb_*}]
set spine_outputs [get_ports {cfg_rsp_* pool_occ_bytes[*]}]
set_input_delay {*}$outside -max 510 $outer_inputs
set_input_delay {*}$outside -min 0 $outer_inputs
set_output_delay {*}$outside -max 460 $outer_outputs
set_output_delay {*}$outside -min 0 $outer_outputs
set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
