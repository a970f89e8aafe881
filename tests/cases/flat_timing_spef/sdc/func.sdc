# Flat timing case: a loose clock, so that only the parasitics decide
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports {q0 q1}]
