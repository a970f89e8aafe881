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
# The ECO's changes answer the final layout's extraction. Read it before the
# constraints, since the port budgets count from the register nearest the
# mean clock arrival, chosen as the constraints are read: on pin loads alone
# it lay 24.7 ps later at SS than the one that sign-off takes
# (runs/partition-p13.rst). Reading it here would take the router's patches
# off the wires that stay only if this stage extracted again; it reads the
# saved extraction instead.
if {$stage eq "eco"} {
  read_spef [file join $level_dir final.spef]
}
# Time the ports from the built tree after the clock tree stage
set ::clock_tree_built [expr {[lsearch -exact $stages $stage] > [lsearch -exact $stages cts]}]
load_constraints

# Run the stage
source [file join $flow_root flow lib $stage.tcl]

# A stage on routed wires saves its database and its extraction under
# temporary names, extracting after saving because extraction drops the
# router's patches from the database. Its report follows in a session of its
# own (flow/lib/report.tcl), which reads the constraints after the extraction
# and names the files.
if {$stage in $extracted_stages} {
  save_extracted_stage $stage
} else {
  save_stage $stage
  report_stage $stage
}

# Fail the stage on a check that it left for after saving
if {[info exists ::stage_failure]} {
  puts $::stage_failure
  error $::stage_failure
}
