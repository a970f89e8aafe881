# Detailed routing stage

source [file join $flow_root flow $block place.tcl]
source [file join $flow_root flow $block route.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir [file join $level_dir reports]
file mkdir $report_dir

# Route on the global routes of the previous stage
if {![grt::have_routes]} {
  error "the global routing stage left no routes"
}
detailed_route \
  -droute_end_iter 64 \
  -or_seed 1 \
  -output_drc [file join $report_dir route_drc.rpt] \
  -drc_report_iter_step 10 \
  -verbose 1

# Count the markers that remain
set markers 0
set handle [open [file join $report_dir route_drc.rpt]]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $handle
puts "route: $markers router violations"
if {$markers > 0} {
  set ::stage_failure "check: routing FAILED: $markers router violations"
}
