# fc_partition engineering changes

# Each change answers a miss of run P12's routed and filled final layout, read
# at its sign-off (runs/clean-signoff.rst) and by the final stage's extraction,
# which gave the same figures. That layout meets hold at sign-off, so the ECO
# adds no hold buffers: run P12's ECO with 289 of them, and every net routed
# again, read 4.6 ps less setup slack than the final layout in the flow and
# 9.3 ps less at sign-off. The signed chain runs the swap stage on the final
# layout (flow/flow.mk), which needs no routing; this stage is the way to the
# one pin that swaps leave over the slew limit.

# Port check: every port meets one buffer since run P12's placement; this
# catches a port that routing repair left without one
eco_buffer_ports [primary_cell BUFx2]

# Slew: 29 pins over 320 ps at SS. The drivers of the pins over go to SL
# first, which keeps their wires (flow/lib/vt.tcl); repair_design and a
# buffer beside the driver take the rest. On the final layout the swaps left
# one pin, 48 um from a scan flop that is already SL (320.3 ps), which
# repair_design left as it was.
vt_repair_slew
repair_design
eco_buffer_slew_pins [primary_cell BUFx4]

# Setup: -16.2 ps at SS over 25 endpoints in the banks' result adders, whose
# gates were all SL but not their flops. In the trial, 71 cells to SL met
# setup at +1.1 ps with hold unchanged. Keep 5 ps here, and leave a cell
# whose own hold slack is under 10 ps.
vt_repair_setup 5 10
eco_slack "repaired"

# Route every signal net again along its guides. Routing only the nets that
# changed stopped twice on a scan flop's SE pin with no access point beside
# the wires that stay (DRT-1231, run P12's first ECO, on nets that no change
# touched); with the scan enable nets' wires taken off as well, it left 6,558
# markers after its first pass. With two changed nets it met DRT-1231 on two
# more SE pins and 814 to 1,312 markers in its first pass (runs/vt-swap.rst).
# The route stage had laid the whole partition with none.
set ::eco_reroute_all 1
