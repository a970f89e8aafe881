# Clock tree stage

source [file join $flow_root flow $block place.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $flow_root flow $block clock.tcl]

# Stitch the chains again by leaf clock net, so that neighbours in a chain
# share a clock branch. Stitched by location alone before the tree, run P12's
# chains hopped between branches and took about 4,400 of its 8,027 hold
# buffers (runs/hold-buffers.rst).
source [file join $flow_root flow lib scan_reorder.tcl]
if {[info exists scan_chains]} {
  foreach {clock scan_ins scan_outs} $scan_chains {
    reorder_scan_chains $clock $scan_ins $scan_outs
  }
}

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
