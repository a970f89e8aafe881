# Placement stage

source [file join $flow_root flow $block place.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Spread the cells with timing and routability driven
global_placement -timing_driven -routability_driven -density $place_density

# Repair slew, capacitance and fanout on the placed wires
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
