# tomah_fc settings

set top_module tomah_fc
set flow_sdc constraints/tomah_fc/flow.sdc

# Synthesis
# Map for a delay well inside the period, as in the partition.
set abc_delay_target_ps 650
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set kept_modules {}
set blackbox_modules {fc_partition}

# Hardened partition and the die monitor. The stages up to the final one time
# the partitions by the flow's views; the engineering changes answer sign-off,
# so they read the views that sign-off reads.
set partition_views [file join $build_dir fc_partition views_flow]
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq "eco"} {
  set partition_views [file join $build_dir fc_partition views]
}
lappend macro_names die_monitor
lappend macro_lefs [file join $flow_root views die_monitor.lef] [file join $partition_views fc_partition.lef]
lappend macro_libs [file join $flow_root views die_monitor.lib]

# Time the partitions by the view of each corner. The partition's Liberty
# differs by corner, so it joins the cell libraries of that corner.
set partition_libs [dict create \
  ss [file join $partition_views fc_partition_slow.lib] \
  tt [file join $partition_views fc_partition_typical.lib] \
  ff [file join $partition_views fc_partition_fast.lib]]
if {[info commands cell_liberty] eq ""} {
  rename corner_liberty cell_liberty
  proc corner_liberty {corner} {
    return [concat [cell_liberty $corner] [dict get $::partition_libs $corner]]
  }
}
