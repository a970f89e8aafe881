# fc_partition placement settings

set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60

# Repair slew and capacitance 20% inside the limits, because extraction reads
# up to 17% more slew than the global-route estimate: the 29 pins of run P12
# over 320 ps at SS all read 286 to 320 ps on its global routes
# (runs/slew-margin.rst)
set slew_margin_percent 20

# Scan chains on clk, one for each scan port pair
set chain_count [llength [get_ports {scan_in[*]}]]
set scan_ins {}
set scan_outs {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend scan_ins "scan_in\[$index\]"
  lappend scan_outs "scan_out\[$index\]"
}
set scan_chains [list clk $scan_ins $scan_outs]

# Put a buffer between each port and the logic: eight ports met logic with no
# buffer at sign-off (runs/signoff-correlation.rst)
set buffer_every_port 1
