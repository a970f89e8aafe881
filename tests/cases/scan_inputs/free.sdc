# Scan inputs with scan_en left free

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {data_in[*] scan_in[*] scan_en test_mode}]
set_output_delay -clock clk 100 [get_ports {data_out scan_out[*]}]
source constraints/scan_inputs.sdc
