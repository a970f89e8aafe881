# tomah_fc threshold-flavour swaps on the routed layout (final, or the ECO's:
# TOP_SWAP_FROM in flow/top.mk)

# Hold: -2.2 ps at FF on run T12's ECO layout at sign-off, a scan path
# (lane0_data[163] to the transport's maint_valid_in SI, through one hold
# buffer). Routing every net again after the ECO's repairs moved hold at FF
# from +10.0 ps to -4.1 ps in the flow, so the last picoseconds are taken
# here, on the routed wires. Keep 3 ps at every corner without taking a cell
# below 30 ps of setup slack.
vt_repair_hold 3 30

# Setup and slew after the hold swaps, and setup by skew where every data
# cell is SL already: on run T14's final layout scan_out[5] and scan_out[37]
# missed by 2.6 and 1.4 ps at SS from the north partitions' scan outputs,
# through two BUFx12f already SL; a trial with clk_partition_north at SL read
# +5.9 ps there with hold unchanged at every corner
vt_repair_setup 2 10
vt_repair_setup_skew 2 10
vt_repair_slew
