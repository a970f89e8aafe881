# Global routing stage

source [file join $flow_root flow $block place.tcl]
source [file join $flow_root flow $block route.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set report_dir [file join $level_dir reports]
file mkdir $report_dir

# Route with congestion allowed, so that the stage still saves a database to
# read, and keep the overflow of the summary's total row. Assign layers by
# resistance: by wire length alone, long nets stayed on M2 and M3 and went round
# the partition's centre column of macros instead of over it on M6, and the
# partition read setup -540 ps and hold -186 ps after routing against -58 ps
# and -9 ps with it (runs/partition-closure.rst).
proc route_globally {args} {
  tee -variable ::groute_log -quiet [list global_route -allow_congestion -resistance_aware {*}$args]
  set total ""
  foreach line [split $::groute_log "\n"] {
    if {[regexp {^Total\s} $line]} {
      set total $line
    }
  }
  if {![regexp {(\d+)\s*$} $total -> ::groute_overflow]} {
    error "global route printed no total overflow"
  }
  puts "groute: $total"
}

# Route
route_globally -congestion_iterations 100 -verbose \
  -congestion_report_file [file join $report_dir groute_congestion.rpt]

# Repair slew, capacitance and fanout on the routed wires
estimate_parasitics -global_routing
if {![info exists slew_margin_percent]} {
  set slew_margin_percent 0
}
repair_design -slew_margin $slew_margin_percent -cap_margin $slew_margin_percent
global_route -start_incremental
detailed_placement
route_globally -end_incremental -verbose

# Repair setup, then hold with a margin for flat timing
estimate_parasitics -global_routing
if {![info exists repair_options]} {
  set repair_options {}
}
repair_timing -setup -hold -hold_margin $hold_margin_ps {*}$repair_options
global_route -start_incremental
detailed_placement
route_globally -end_incremental -verbose \
  -congestion_report_file [file join $report_dir groute_congestion_final.rpt]
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# Stop before detailed routing on any overflow, once the database is saved
puts "groute: overflow $::groute_overflow"
if {$::groute_overflow > 0} {
  set ::stage_failure "check: overflow FAILED: $::groute_overflow after global routing"
}
