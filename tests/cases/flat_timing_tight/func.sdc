# Scan chain cases at a period that no path meets

create_clock -name clk -period 20 [get_ports clk]
set_input_delay -clock clk 10 [get_ports {data_in[*] scan_in[*] scan_en test_mode}]
set_output_delay -clock clk 10 [get_ports {data_out scan_out[*]}]
