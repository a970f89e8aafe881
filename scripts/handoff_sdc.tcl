# Hand-off constraints of one mode

source [file join [file dirname [info script]] .. flow lib setup.tcl]
source [file join $flow_root flow lib openroad.tcl]
source [file join $flow_root flow lib checks.tcl]
set block $::env(HANDOFF_BLOCK)
set mode $::env(HANDOFF_MODE)
set database $::env(HANDOFF_DATABASE)
set output $::env(HANDOFF_SDC)

# Time the top's partitions by the views that sign-off reads
set ::env(FLOW_STAGE) eco
source [file join $flow_root flow $block setup.tcl]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 1}]
puts "handoff: $mode constraints of $block from $database"

# Load every corner that sign-off times, and the layout with its extraction
load_libraries 0
read_db $database
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints from the project's root, as sign-off does. With
# every corner loaded, each port budget refers to the register nearest the
# mean clock arrival at all of them.
cd $flow_root
set ::clock_tree_built 1
read_constraints [file join constraints $block $mode.sdc]
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "handoff: $mode budgets of [lindex [split $name ,] 0] from [lindex [split $name ,] 1]"
}

# Write them with every name resolved, so that they stand without the project
file mkdir [file dirname $output]
write_sdc -no_timestamp $output.partial
file rename -force $output.partial $output
puts "handoff: $output"
