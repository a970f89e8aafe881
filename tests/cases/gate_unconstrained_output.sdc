# Output without a budget

unset_output_delay -clock clk [get_ports idle]
