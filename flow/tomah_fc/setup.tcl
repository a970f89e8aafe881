# tomah_fc settings

set top_module tomah_fc
set flow_sdc constraints/tomah_fc/func.sdc

# Synthesis
# Map for a delay well inside the period, as in the partition.
set abc_delay_target_ps 650
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set kept_modules {}
set blackbox_modules {fc_partition}

# Hardened partition and the die monitor
set partition_lef [file join $build_dir fc_partition fc_partition.lef]
if {[info exists ::env(FLOW_PARTITION_LEF)] && $::env(FLOW_PARTITION_LEF) ne ""} {
  set partition_lef [file normalize $::env(FLOW_PARTITION_LEF)]
}
lappend macro_names die_monitor
lappend macro_lefs [file join $flow_root views die_monitor.lef] $partition_lef
lappend macro_libs [file join $flow_root views die_monitor.lib]
