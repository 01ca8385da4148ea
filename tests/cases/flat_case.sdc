# Flat timing case constraints
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q]
