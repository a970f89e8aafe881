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

# The router stopped twice on a scan flop's SE pin with no access point beside
# the wires that stay (DRT-1231 in run P12's ECO, both on nets that no change
# touched). Take the wires off every net on a scan enable, so that the router
# lays them again along the guides that they keep.
set enable_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [[$enable getNet] isSpecial]} {
    continue
  }
  set wire [[$enable getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr enable_nets
  }
}
puts "eco: $enable_nets scan enable nets lose their wires"
