# Flat timing across both levels

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [pwd]
set top [setting FLAT_TOP tomah_fc]
set block [setting FLAT_BLOCK fc_partition]
set instances [setting FLAT_INSTANCES {u_partition0 u_partition1 u_partition2 u_partition3}]
set top_run [setting FLAT_TOP_RUN build/signoff/$top]
set block_run [setting FLAT_BLOCK_RUN build/signoff/$block]
set trial_netlists [setting FLAT_TRIAL_NETLISTS {}]
set sdc_dir [setting FLAT_SDC_DIR constraints/$top]
set build [file normalize [setting FLAT_BUILD build/checks/flat_timing]]
set platform_lib_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]

# Name the inputs of one analysis
proc netlists {} {
  if {$::trial_netlists ne ""} {
    return $::trial_netlists
  }
  return [list [file join $::top_run layout final.v] [file join $::block_run layout final.v]]
}

proc parasitics {corner} {
  if {$::trial_netlists ne ""} {
    return {}
  }
  set files [list {} [file join $::top_run parasitics $corner.spef]]
  foreach instance $::instances {
    lappend files $instance [file join $::block_run parasitics $corner.spef]
  }
  return $files
}

proc libraries {corner} {
  set files {}
  foreach vt {L R SL} {
    foreach library [lsort [glob -nocomplain [file join $::platform_lib_dir asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]]] {
      lappend files $library
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    lappend files [file join $::platform_lib_dir $macro.lib]
  }
  lappend files [file join $::root views die_monitor.lib]
  return $files
}

proc nanoseconds {value} {
  return [expr {[sta::time_ui_sta $value] * 1e9}]
}

# A copy of a block's SPEF with the divider '/' and each '/' in a name
# escaped, written once a corner into the check's folder
proc escaped_spef {spef corner} {
  set copy [file join $::build $::block.$corner.escaped.spef]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $spef]} {
    exec sed -e {s#^\*DIVIDER |#*DIVIDER /#} -e {/^\*DIVIDER/!s#/#\\/#g} $spef > $copy.partial
    file rename -force $copy.partial $copy
  }
  return $copy
}

# Time one mode at one corner and print its slacks
proc analyse {mode corner} {
  set missing {}
  set libraries [libraries $corner]
  if {[llength $libraries] < 18} {
    lappend missing "Liberty of corner $corner"
  }
  set sdc [file join $::sdc_dir $mode.sdc]
  foreach file [concat $libraries [netlists] [dict values [parasitics $corner]] [list $sdc]] {
    if {![file isfile $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    puts "RESULT $mode $corner missing [join [lsort -unique $missing] {, }]"
    exit 1
  }

  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist [netlists] {
    read_verilog $netlist
  }
  link_design $::top

  # Read each level's parasitics, the block's once for every instance. The
  # block's SPEF has the divider '|' and flat names with '/' inside them
  # (u_scanner/hold13874), which the linked netlist holds as escaped names:
  # read as written, 47,060 of the partition's 51,437 nets, clock nets among
  # them, matched no net and took no parasitics. A copy with the divider '/'
  # and each '/' in a name escaped matches them.
  dict for {instance spef} [parasitics $corner] {
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$instance ne "" && $divider ne "/"} {
      set spef [escaped_spef $spef $corner]
      set divider /
    }
    sta::set_path_divider $divider
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
    sta::set_path_divider /
  }

  # Every driven net must carry parasitics but those without wires. On the
  # sign-off layouts those were 792 of the partition's 51,437 nets alone
  # (1.5%), tie-offs and unloaded outputs; a net with part of its pins
  # annotated means a name that did not match.
  if {$::trial_netlists eq ""} {
    sta::with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      puts "RESULT $mode $corner unannotated: no annotation report"
      exit 1
    }
    set nets [llength [get_nets -hierarchical *]]
    if {$partial > 0 || $unannotated > 0.03 * $nets} {
      puts "RESULT $mode $corner unannotated: $unannotated drivers without parasitics and $partial with part, of $nets nets"
      exit 1
    }
    puts "annotation: $unannotated drivers without parasitics, $partial with part, of $nets nets"
  }

  # Take the clocks as built in a routed layout
  if {$::trial_netlists eq ""} {
    set ::clock_tree_built 1
  }
  if {[catch {read_sdc $sdc} message]} {
    puts "RESULT $mode $corner constraints: [join [split $message \n] { }]"
    exit 1
  }
  if {$::trial_netlists eq ""} {
    set_propagated_clock [all_clocks]
  }

  set setup_wns [nanoseconds [worst_slack -max]]
  set setup_tns [nanoseconds [total_negative_slack -max]]
  set hold_wns [nanoseconds [worst_slack -min]]
  set hold_tns [nanoseconds [total_negative_slack -min]]
  set report [file join $::build $mode.$corner.paths.txt]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report

  # Report the worst paths from the scan inputs, which only the shift mode times
  set scan_inputs [get_ports -quiet scan_in*]
  if {[llength $scan_inputs]} {
    foreach {delay check} {max setup min hold} {
      set ends [find_timing_paths -from $scan_inputs -path_delay $delay]
      if {[llength $ends]} {
        puts [format "scan input paths: %s WNS %.3f (ns)" $check [nanoseconds [get_property [lindex $ends 0] slack]]]
      } else {
        puts "scan input paths: no $check path"
      }
    }
    report_checks -from $scan_inputs -path_delay min_max -fields {slew cap fanout} -digits 3 >> $report
  }
  puts [format "RESULT %s %s slacks %.3f %.3f %.3f %.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}

if {[info exists ::env(FLAT_ANALYSIS)]} {
  analyse {*}$::env(FLAT_ANALYSIS)
  exit 0
}

# Run every mode and corner in a session of its own
file mkdir $build
set modes [setting FLAT_MODES {func shift bist}]
set corners [setting FLAT_CORNERS {SS FF}]
set threads [setting FLAT_THREADS 2]
set passed 0
set failed 0
if {$trial_netlists ne ""} {
  puts "TRIAL: [join $trial_netlists {, }] without parasitics and with ideal clocks, not the flat check"
} else {
  puts "flat timing of $top with $block at [join $instances {, }], from $top_run and $block_run"
}
foreach mode $modes {
  foreach corner $corners {
    set log [file join $build $mode.$corner.log]
    puts "timing $mode at $corner, log $log"
    flush stdout
    set ::env(FLAT_ANALYSIS) [list $mode $corner]
    catch {exec [info nameofexecutable] -no_init -exit -threads $threads [info script] > $log 2>@1}
    unset ::env(FLAT_ANALYSIS)
    set handle [open $log]
    set output [read $handle]
    close $handle

    if {[regexp -line {^RESULT \S+ \S+ missing (.*)$} $output -> what]} {
      puts "FAIL $mode $corner: missing $what"
      incr failed
      continue
    }
    if {[regexp -line {^RESULT \S+ \S+ unannotated: (.*)$} $output -> what]} {
      puts "FAIL $mode $corner: parasitics: $what"
      incr failed
      continue
    }
    if {[regexp -line {^RESULT \S+ \S+ constraints: (.*)$} $output -> what]} {
      puts "FAIL $mode $corner: constraints: $what"
      incr failed
      continue
    }
    if {![regexp -line {^RESULT \S+ \S+ slacks (\S+) (\S+) (\S+) (\S+)$} $output -> setup_wns setup_tns hold_wns hold_tns]} {
      puts "FAIL $mode $corner: no result, see $log"
      incr failed
      continue
    }
    foreach line [regexp -all -inline -line {^scan input.*$} $output] {
      puts "  $line"
    }
    set figures "setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns (ns)"
    if {$setup_wns < 0 || $hold_wns < 0} {
      puts "FAIL $mode $corner[expr {$trial_netlists ne "" ? " (trial)" : ""}]: $figures"
      incr failed
    } elseif {$trial_netlists ne ""} {
      puts "TRIAL $mode $corner: $figures, not counted"
    } else {
      puts "PASS $mode $corner: $figures"
      incr passed
    }
  }
}

# A trial never counts as the flat check
if {$trial_netlists ne ""} {
  puts "FAIL flat timing: a trial on netlists without parasitics is not the flat check"
  incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
