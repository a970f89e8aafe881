# Floorplan stage

# Swap the flops for scan flops, so that placement times and sizes them
swap_scan_flops

source [file join $flow_root flow $block floorplan.tcl]

# Run a test hook on the finished floorplan
if {[info exists ::env(FLOW_FLOORPLAN_HOOK)]} {
  source [file join $flow_root $::env(FLOW_FLOORPLAN_HOOK)]
}

# Check the endpoints, the macros and the supplies
check_constrained_endpoints
check_macros
check_supplies
