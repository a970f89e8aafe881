# Port slack of one level from its sign-off run
#
# Reads the routed netlist and the extraction of a sign-off run folder
# (PORT_RUN), one corner (PORT_CORNER, SS or FF) and the mode's constraints
# (PORT_SDC), and prints the worst setup and hold slack of the paths from the
# data inputs and to the outputs, in ps, to set beside the flow stages'
# "ports" lines.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set run [setting PORT_RUN build/signoff/fc_partition]
set corner [setting PORT_CORNER SS]
set sdc [setting PORT_SDC constraints/fc_partition/func.sdc]
set top [setting PORT_TOP fc_partition]
set platform_lib_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]

# Read the corner's libraries, the netlist and the extraction
foreach vt {L R SL} {
  foreach library [lsort [glob [file join $platform_lib_dir asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]]] {
    read_liberty $library
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty [file join $platform_lib_dir $macro.lib]
}
foreach file [list [file join $run layout final.v] [file join $run parasitics $corner.spef] $sdc] {
  if {![file exists $file]} {
    error "port_slack: missing $file"
  }
}
read_verilog [file join $run layout final.v]
link_design $top
read_spef [file join $run parasitics $corner.spef]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

puts "ports: $run at $corner"

# Report the worst path from the inputs and to the outputs
set figures {}
foreach {label from_to} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
  foreach delay {max min} {
    set paths [find_timing_paths {*}$from_to -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "port_slack: no $delay path $label"
    }
    lappend figures [format "%s %s %.1f" $label [dict get {max setup min hold} $delay] \
      [get_property [lindex $paths 0] slack]]
  }
}
puts "ports: $corner ports: [join $figures {, }] ps"
