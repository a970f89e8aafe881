# Threshold-flavour swap stage
#
# The last stage of a level. It reads the routed database of the stage before
# (FLOW_SWAP_FROM, the ECO by default) with that stage's extraction, and moves
# cells between threshold flavours of one footprint (flow/lib/vt.tcl): slew
# and setup misses go to the fastest flavour, and hold misses to a slower one
# where setup has room. No wire changes, so the extraction that decided the
# swaps stays that of the saved layout. The fill is taken out and put back, so
# that it follows the cells' new implants as in the final stage. The level's
# margins are in flow/LEVEL/swap.tcl.
#
# This runner stands beside stage.tcl, whose list of stages it extends
# without editing it.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib openroad.tcl]
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow lib vt.tcl]
set block $::env(FLOW_BLOCK)
set stage swap
set previous eco
if {[info exists ::env(FLOW_SWAP_FROM)] && $::env(FLOW_SWAP_FROM) ne ""} {
  set previous $::env(FLOW_SWAP_FROM)
}
# The top's setup times the partitions by the views that sign-off reads in
# its ECO stage (FLOW_STAGE eco); this stage goes on from the ECO's layout and
# takes the same views.
set ::env(FLOW_STAGE) eco
source [file join $flow_root flow $block setup.tcl]
set level_dir [file join $build_dir $block]
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count
puts "stage $stage of $block from $previous, $thread_count threads"

load_libraries 0
load_stage $previous
set ::clock_tree_built 1
# Read the extraction before the constraints: the port budgets count from the
# register nearest the mean clock arrival, which the constraints choose as
# they are read. Read before the extraction, on pin loads alone, they took a
# register 24.7 ps later at SS than the one that sign-off takes, and P13's
# swap stage read +17.8 ps on scan_out[4] where sign-off read -6.9 ps.
read_spef [file join $level_dir $previous.spef]
load_constraints
set report_dir [file join $level_dir reports]
file mkdir $report_dir

# Worst slacks by path search (vt_corner_slack): after in-place swaps the
# timer's worst_slack can read a stale figure (flow/lib/vt.tcl). The total
# sums the worst path of each endpoint under zero, up to 20,000 of them.
proc swap_status {label} {
  foreach corner $::corners {
    set total 0.0
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 20000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "swap: %s: %s setup %.1f ps (total %.1f ps), hold %.1f ps" $label $corner \
      [vt_corner_slack $corner max] $total [vt_corner_slack $corner min]]
  }
  puts "swap: $label: [sta::max_slew_violation_count] pins over their slew limit"
}
swap_status "routed"

remove_fillers

# The level's margins and swaps
source [file join $flow_root flow $block swap.tcl]

swap_status "swapped"
vt_write_swaps [file join $report_dir swap.tsv]
set missed [vt_slew_violators]
puts "swap: [llength $missed] pins over their slew limit after the swaps: [lrange $missed 0 9]"

# Fill the rows again and check as the final stage does
source [file join $flow_root flow lib final.tcl]
# Save under temporary names with the extraction; the report session
# (flow/lib/report.tcl) reads the constraints after it and names the files
save_extracted_stage $stage
if {[info exists ::stage_failure]} {
  puts $::stage_failure
  error $::stage_failure
}
