# Abstract and timing views of a hardened block

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib openroad.tcl]
set block $::env(VIEWS_BLOCK)
set view $::env(VIEWS_VIEW)
set database $::env(VIEWS_DATABASE)
source [file join $flow_root flow $block setup.tcl]
set view_dir [file join $flow_root $::env(VIEWS_DIR)]
file mkdir $view_dir
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
puts "views: $view of $block from $database"

# Write the abstract, with every layer that the block uses blocked over its outline
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $block.lef]
  puts "views: [file join $view_dir $block.lef]"
  exit
}

# Load one corner only. With several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner [dict get {slow ss typical tt fast ff} $view]
set corners [list $corner]
load_libraries 0
read_db $database

# Read the block's constraints without input drivers, because the timing model
# would count the driving cell's delay into every arc from an input.
set stage [file rootname [file tail $database]]
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  puts "views: set_driving_cell left out"
}
read_sdc [file join $flow_root $flow_sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extract the routed wires, or estimate them before routing
source [file join $platform_dir setRC.tcl]
if {$stage in {route final eco swap}} {
  extract_routed [file join $view_dir ${block}_$view.spef]
} else {
  estimate_parasitics -placement
}

# Write the model
report_checks -path_delay min_max -group_path_count 1 -format end
set liberty [file join $view_dir ${block}_$view.lib]
write_timing_model -library_name ${block}_$view -cell_name $block $liberty
puts "views: $liberty"
