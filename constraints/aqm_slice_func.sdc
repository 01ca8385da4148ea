# aqm_slice functional constraints

# Core clock: the 1.1 GHz speed grade, 909 ps
create_clock -name core_clk -period 909 [get_ports core_clk]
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

# Hold scan_en low in the functional sign-off mode. The flow leaves it free so that the shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Outer edge: enqueue and dequeue descriptors, verdict
set outer_inputs [get_ports {enq_valid enq_data[*] deq_valid deq_data[*]}]
set_input_delay {*}$outside -max 510 $outer_inputs
set_input_delay {*}$outside -min 0 $outer_inputs

# The ready outputs leave the block with 450 ps outside it, the verdict with 400, and each gets 60 ps more for the top's port buffer and stub
set ready_outputs [get_ports {enq_ready deq_ready}]
set verdict_outputs [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$outside -max 510 $ready_outputs
set_output_delay {*}$outside -min 0 $ready_outputs
set_output_delay {*}$outside -max 460 $verdict_outputs
set_output_delay {*}$outside -min 0 $verdict_outputs

# Spine edge: configuration, pool, time base and reset
set spine_inputs [get_ports {core_rst_n cfg_req_* pool_term_* tb_*}]
set spine_outputs [get_ports {cfg_rsp_* pool_occ_bytes[*]}]
set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan ports, spine edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The scan ports carry data only while scan_en is high, when the clocks run at the shift rate. Give their
# paths ten core cycles (9.09 ns, within the 10 ns shift period), with hold at the launch edge, since they carry
# nothing in this mode.
# The equivalence proof with scan_en at 0 shows that no register or functional output depends on them here,
# as the plan's Timing exceptions section sets out.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]

# scan_en itself only changes at the shift rate. The flow leaves it free and gives it the same period,
# while sign-off holds it by case analysis.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}
