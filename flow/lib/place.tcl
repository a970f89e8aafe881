# Placement stage

source [file join $flow_root flow $block place.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Spread the cells with timing and routability driven
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location, one clock domain at a time
if {[info exists scan_chains]} {
  foreach {clock scan_ins scan_outs} $scan_chains {
    stitch_scan_chains $clock $scan_ins $scan_outs
  }
}

# Put a buffer between each port and the logic, where the block asks for it
if {[info exists buffer_every_port] && $buffer_every_port} {
  buffer_ports -inputs -outputs
}

# Repair slew, capacitance and fanout on the placed wires, then setup
estimate_parasitics -placement
if {![info exists slew_margin_percent]} {
  set slew_margin_percent 0
}
repair_design -slew_margin $slew_margin_percent -cap_margin $slew_margin_percent
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Check the endpoints, the macros and the supplies
check_constrained_endpoints
check_macros
check_supplies
