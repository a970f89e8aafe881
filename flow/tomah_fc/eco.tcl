# tomah_fc engineering changes

# Each change answers what sign-off reads of the routed top, with the views of
# the partition that sign-off signs.

# Port check: a buffer between each switching port and the logic
eco_buffer_ports [primary_cell BUFx2]

# Slew and capacitance on the routed wires
repair_design

# Setup, then hold with the margin that flat timing needs
repair_timing -setup -repair_tns 100 {*}$repair_options
repair_timing -hold -hold_margin $hold_margin_ps {*}$repair_options
eco_slack "repaired"
