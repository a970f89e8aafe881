# tomah_fc routing settings

# Reserve a quarter of each layer's tracks in global routing, as the platform does
set route_adjustment 0.25

# Repair hold with a margin above the bound, because hold inside a partition
# reads a few picoseconds worse in flat timing than alone
set hold_margin_ps 10

# Let hold repair add buffers beyond the resizer's default share of the cells,
# because the spine's scan paths and the partition inputs need many
set repair_options {-max_buffer_percent 60}

# Time the scan inputs for hold only from here on. The flow mode times them at
# the core period, while they move only in the shift mode, which the sign-off
# shift mode times at 10 ns. The scan outputs keep their setup budget: the
# functional modes time each chain's last flop to its port, and they missed by
# 40.8 ps at sign-off while the flow did not time them (runs/signoff-correlation.rst).
set_false_path -setup -from [get_ports {scan_in[*]}]
