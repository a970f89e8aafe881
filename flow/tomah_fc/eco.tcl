# tomah_fc engineering changes

# Hold: -4.6 ps at FF from scan_in[49] into u_partition3/scan_in[10] at run
# T10's sign-off; -12.1 ps at FF on run T12's routed top
# The routed wires need no margin for the estimate (flow/tomah_fc/route.tcl):
# keep the 10 ps for flat timing
repair_timing -hold -hold_margin 10

# Setup: the scan outputs missed their functional budget by 40.8 ps at SS at
# run T10's sign-off, and by 43.1 ps on run T12's routed top
repair_timing -setup
eco_slack "repaired"

# Route every signal net again along its guides. Routing only the 751 nets
# that the repairs touched stopped at 547 markers through 64 passes in the
# spine (run T12's ECO): metal spacing on M1 and M2 between the supply rails
# and the wires kept beside the new cells, and two pins without an access
# point (DRT-1231). The route stage had laid the whole top with none.
set ::eco_reroute_all 1
