# tomah_fc engineering changes

# Hold: -4.6 ps at FF from scan_in[49] into u_partition3/scan_in[10] at sign-off
repair_timing -hold -hold_margin $hold_margin_ps

# Setup: the scan outputs missed their functional budget by 40.8 ps at SS
repair_timing -setup
eco_slack "repaired"
