# Clock tree stage

source [file join $flow_root flow $block place.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $flow_root flow $block clock.tcl]

# Time the ports from the built tree, then repair
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
if {![info exists cts_repair_options]} {
  set cts_repair_options {}
}
repair_timing -setup -hold -hold_margin 10 {*}$cts_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement
