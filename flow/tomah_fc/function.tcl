# tomah_fc functional ECO

# Patch the MBIST controller's registers, whose next state follows the
# longer element list of release 1.2. Synthesis merges the controller's
# command register with the spine's south command stage.
set function_module tomah_fc
set function_prefix ""
set function_registers {u_spine.u_mbist.* u_spine.mbist_command_south*}

# Port-register skew: the clock arrival of each core register that meets a
# port through logic in the functional mode, against the mean of every core
# register, at each corner. Sign-off allows 5% of the period there, and T17
# read 45.33 ps at SS from 1,115 port registers. The flow's constraints leave
# scan_en and test_mode free, so they are held at 0 here while the paths are
# traced, and the scan inputs, false paths in that mode, are left out; a
# chain's last register meets its scan output and counts. Returns a failure
# text when a corner is over.
proc function_measure {label} {
  set period [get_property [get_clocks clk] period]
  set limit [expr {0.05 * $period}]
  lassign [::clock_arrival::measure clk] name pins means
  set register_pins {}
  dict for {pin corners} $pins {
    dict set register_pins [get_full_name [get_cells -of_objects $pin]] $corners
  }

  # Find the registers on port paths
  set sources {}
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    if {$port_name ni {scan_en test_mode mbist_mode} && ![string match scan_in* $port_name]} {
      lappend sources $port
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set reached [concat [get_fanout -from $sources -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set registers {}
  foreach pin $reached {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_pins $cell]} {
      dict set registers $cell 1
    }
  }

  # Worst distance from the mean at each corner
  set failure ""
  dict for {corner mean} $means {
    set worst 0.0
    set worst_cell ""
    foreach cell [dict keys $registers] {
      set corners [dict get $register_pins $cell]
      if {![dict exists $corners $corner]} {
        continue
      }
      set distance [expr {abs([dict get $corners $corner] - $mean) * 1e12}]
      if {$distance > $worst} {
        set worst $distance
        set worst_cell $cell
      }
    }
    puts [format "function: %s: port-register skew at %s %.2f ps of %.2f ps, %s, %d registers" \
      $label $corner $worst $limit $worst_cell [dict size $registers]]
    if {$worst > $limit} {
      set failure [format "check: skew FAILED: port-register skew %.2f ps at %s (at most %.2f ps), %s" $worst $corner $limit $worst_cell]
    }
  }
  return $failure
}
