# Report session of a stage on routed wires
#
# Reads the stage's database and extraction under their temporary names
# (flow/lib/openroad.tcl, save_extracted_stage), then the constraints, so that
# the port budgets count from the register that the extracted clock arrivals
# give, as sign-off's do, and reports the stage's figures. Only then does it
# give the database and extraction their names. A stage whose repair ran
# before its extraction is so reported after it.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib openroad.tcl]
source [file join $flow_root flow lib checks.tcl]
set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
# The swap and functional ECO stages time the top's partitions by the views
# that its ECO stage reads (flow/lib/swap.tcl)
if {$stage in {swap function}} {
  set ::env(FLOW_STAGE) eco
}
source [file join $flow_root flow $block setup.tcl]
set level_dir [file join $build_dir $block]
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count
if {$stage ni $extracted_stages} {
  error "report: $stage is no stage on routed wires"
}
puts "report of stage $stage of $block, $thread_count threads"

load_libraries 0
read_db [file join $level_dir $stage.partial.odb]
read_spef [file join $level_dir $stage.partial.spef]
set ::clock_tree_built 1
load_constraints

# Take the level's routing settings as the route and ECO stages do, since a
# level may add timing exceptions of the flow there
if {$stage in {route eco}} {
  source [file join $flow_root flow $block place.tcl]
  source [file join $flow_root flow $block route.tcl]
}
report_stage $stage
publish_stage $stage
