# fc_partition engineering changes

# Each change answers a miss of the routed partition: first seen at sign-off
# of run P10 (runs/first-signoff.rst), and still read on run P12 by the final
# stage's extraction (runs/partition-closure.rst).

# Port check: every port meets one buffer since run P12's placement; this
# catches a port that routing repair left without one
eco_buffer_ports [primary_cell BUFx2]

# Slew and capacitance on the routed wires: 43 pins over at the slow corner
# on P10
repair_design

# Setup: -16.2 ps at the slow corner on P12 (TNS -161 ps)
repair_timing -setup -repair_tns 100

# Hold: -7.1 ps at the slow corner on P12, -8.8 ps at FF at P10's sign-off
repair_timing -hold -hold_margin $hold_margin_ps
eco_slack "repaired"

# Route every signal net again along its guides. The router stopped twice on
# a scan flop's SE pin with no access point beside the wires that stay
# (DRT-1231 in run P12's ECO, both on nets that no change touched); with the
# scan enable nets' wires taken off as well, it left 6,558 markers after its
# first pass and was stopped in its second. The route stage had laid the
# whole partition with none.
set ::eco_reroute_all 1
