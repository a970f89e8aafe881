# fc_partition engineering changes

# Each change answers a miss of the routed and filled final layout, read by
# the final stage's extraction. Only buffers are added here; flavour swaps
# for slew and setup follow in the swap stage, which keeps every wire. The
# layout meets hold at sign-off, so no hold buffers: run P12's ECO with 289
# of them read 4.6 ps less setup slack than the final layout.

# Check the ports: every port meets one buffer since run P12's placement;
# this catches a port that routing repair left without one
eco_buffer_ports [primary_cell BUFx2]

# Buffer each net with loads over the slew limit, at its driver. On P12's
# final layout 29 pins were over 320 ps at SS; swaps alone left one, 48 um
# from a scan flop that was SL already (runs/vt-swap.rst).
eco_buffer_slew_pins [primary_cell BUFx4]
eco_slack "repaired"
