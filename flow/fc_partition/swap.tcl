# fc_partition threshold-flavour swaps on the routed final layout

# Slew: 29 pins over 320 ps at SS at the sign-off of run P12's final layout
# (worst 363.7 ps). Their drivers to SL left one in a trial on that layout:
# the input of g_bank[1].u_bank/_1132_, 48 um from a scan flop that is
# already SL, which only a buffer mends (the ECO stage)
vt_repair_slew

# Setup: -16.2 ps at SS on P12's final layout, 25 endpoints in the banks'
# result adders, all of whose gates were SL already but not their flops. Keep
# 5 ps, and leave a cell whose own hold slack is under 10 ps.
vt_repair_setup 5 10

# Setup by skew: on P13's routed layout the six paths left after the data
# swaps (-7.0 ps at SS) all start at one register of bank 5 whose clock
# passes a gate of the R flavour that the capturing branch does not share;
# that gate at SL alone gave +4.6 ps in a trial. Same margin and hold floor.
vt_repair_setup_skew 5 10

# Hold: the layout meets hold at sign-off; keep 2 ps at every corner without
# taking a cell below 30 ps of setup slack
vt_repair_hold 2 30
