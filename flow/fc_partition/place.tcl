# fc_partition placement settings

set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60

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
