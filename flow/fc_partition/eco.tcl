# fc_partition engineering changes

# Each change answers a miss of the routed partition at sign-off
# (runs/first-signoff.rst).

# Port check: eight ports met logic with no buffer between
eco_buffer_ports [primary_cell BUFx2]

# Slew and capacitance on the routed wires: 43 pins over at the slow corner
repair_design

# Setup: -89.9 ps at the slow corner, 254 endpoints
repair_timing -setup -repair_tns 100

# Hold: -8.8 ps at the fast corner, 41 endpoints
repair_timing -hold -hold_margin $hold_margin_ps
eco_slack "repaired"
