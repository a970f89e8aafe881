# Stage runner

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib openroad.tcl]
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow lib scan.tcl]
set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
source [file join $flow_root flow $block setup.tcl]
set level_dir [file join $build_dir $block]
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count
puts "stage $stage of $block, $thread_count threads"

# Load the previous stage
set stages {synth floorplan place cts groute route final eco}
set previous [lindex $stages [expr {[lsearch -exact $stages $stage] - 1}]]
if {$previous eq "synth"} {
  load_libraries
  read_verilog [file join $level_dir synth.v]
  link_design $top_module
} else {
  load_libraries 0
  load_stage $previous
}
# Time the ports from the built tree after the clock tree stage
set ::clock_tree_built [expr {[lsearch -exact $stages $stage] > [lsearch -exact $stages cts]}]
load_constraints

# Run the stage
source [file join $flow_root flow lib $stage.tcl]
save_stage $stage

# Extract the routed wires for the report, after saving, because extraction
# drops the router's patches from the database
if {$stage in {route final eco}} {
  extract_routed [file join $level_dir $stage.spef]
}
report_stage $stage

# Fail the stage on a check that it left for after saving
if {[info exists ::stage_failure]} {
  puts $::stage_failure
  error $::stage_failure
}
