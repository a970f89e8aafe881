# tomah_fc clocks and ports

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]

# clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their arcs are derated by 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# mode pins
# Hold scan_en at 0 in the functional and BIST modes, where it is static. The shift mode leaves it free (shift.sdc).
# Hold test_mode and mbist_mode at the mode's value, because they change only while rst_n is asserted.
# The flow's mode leaves all three free, so that repair buffers their nets and hold repair covers the shift paths.
foreach {port value} [list scan_en $scan_enable test_mode $test_enable mbist_mode $mbist_enable] {
  if {$value ne "free"} {
    set_case_analysis $value [get_ports $port]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]
set core_test_budget [expr {0.45 * $core_period}]
set fabric_test_budget [expr {0.45 * $fabric_period}]

# edge-tile ports
set edge_inputs [get_ports {edge_update*_valid edge_update*_data[*] edge_queue*_ready}]
set edge_outputs [get_ports {edge_update*_ready edge_queue*_valid edge_queue*_data[*]}]
set_input_delay {*}$core_clock -max $edge_budget $edge_inputs
set_input_delay {*}$core_clock -min 0 $edge_inputs
set_output_delay {*}$core_clock -max $edge_budget $edge_outputs
set_output_delay {*}$core_clock -min 0 $edge_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_clock -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# scan chains, the fabric chain last
set chains [llength [get_ports scan_in[*]]]
set fabric_chain [expr {$chains - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_inputs [get_ports scan_in[$chain]]
  lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_clock -max $core_test_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max $fabric_test_budget [get_ports scan_in[$fabric_chain]]
set_input_delay {*}$fabric_clock -min 0 [get_ports scan_in[$fabric_chain]]
set_output_delay {*}$fabric_clock -max $fabric_test_budget [get_ports scan_out[$fabric_chain]]
set_output_delay {*}$fabric_clock -min 0 [get_ports scan_out[$fabric_chain]]

# test control and memory BIST
set test_inputs [get_ports {scan_en test_mode mbist_mode}]
set test_outputs [get_ports {mbist_done mbist_fail}]
set_input_delay {*}$core_clock -max $core_test_budget $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max $core_test_budget $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs

# clock-domain crossings
# Paths from clk to hclk end at two-stage synchronizers or at data held by a handshake, so they are bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
# Paths from hclk to clk end at two-stage synchronizers or at data held by a handshake, so they are bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check from clk to hclk has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check from hclk to clk has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# resets
# The flow mode times the resets as in the functional mode, and their release for removal as in the test modes
if {$test_enable eq "1"} {
  set_input_delay {*}$core_clock -max $core_test_budget [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
  set_input_delay {*}$fabric_clock -max $fabric_test_budget [get_ports hresetn]
  set_input_delay {*}$fabric_clock -min 0 [get_ports hresetn]
} else {
  # rst_n is asserted asynchronously and released through its synchronizer, so its path is bounded and has no hold check
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
  if {$test_enable ne "free"} {
    # rst_n reaches only the asynchronous clears of its synchronizer, which resolve a release near the clock edge
    set_false_path -hold -from [get_ports rst_n]
  }
  # hresetn is asserted asynchronously and released through its synchronizer, so its path is bounded and has no hold check
  set_max_delay -ignore_clock_latency $core_period -from [get_ports hresetn]
  if {$test_enable eq "free"} {
    # The flow mode times the resets' release for removal as the test modes do, where the resets bypass their
    # synchronizers, so that repair delays them
    set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
    set_input_delay {*}$fabric_clock -min 0 [get_ports hresetn]
  } else {
    # hresetn reaches only the asynchronous clears of its synchronizer, which resolve a release near the clock edge
    set_false_path -hold -from [get_ports hresetn]
  }
  # hresetn also holds ahb_hreadyout low until the slave leaves reset. It rises synchronously to hclk, as AHB-Lite
  # requires, so the hold must reach the master within that hclk cycle: 1.5 ns from the pin, of which the output
  # budget takes 1.25 ns.
  set_max_delay -ignore_clock_latency 1500 -from [get_ports hresetn] -to [get_ports ahb_hreadyout]
}
