# Scan flops and chains

# Replace every DFFHQN flop by the scan flop of its own flavour, with SE on the
# scan enable port. The scan flop has no asynchronous reset, so the reset
# synchronizer flops (DFFASRHQN) keep their masters and stay out of the chains.
# SI loops back to the flop's own QN until the chains are stitched, so that
# no SI pin is left as an unconstrained endpoint before then, and a property
# marks the loop, since placement may buffer it.
proc swap_scan_flops {{scan_enable scan_en}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan: no net $scan_enable"
  }
  set scan_masters [dict create]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      continue
    }
    if {![dict exists $scan_masters $flavour]} {
      set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
      if {$scan_master eq "NULL"} {
        error "scan: no SDFHx1_ASAP7_75t_$flavour"
      }
      dict set scan_masters $flavour $scan_master
    }

    # Record the connections, then rebuild the flop under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getModule]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [dict get $scan_masters $flavour] $name]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    set output [$scan_inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_${name}_qn"]
    }
    [$scan_inst findITerm SI] connect [$output getNet]
    odb::dbIntProperty_create $scan_inst scan_loop 1
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFHx1"

  # Hand the clock gates' SE from the tie-off that synthesis gave them to the
  # scan enable, so that every gated flop shifts
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || [tie_driven $net]} {
      $test_enable disconnect
      $test_enable connect $enable_net
      incr gates
    }
  }
  puts "scan: $gates clock gates enabled by $scan_enable"
  return $swapped
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Order flops along bands of the core, each band a chain, snaking within it
# along rows of about the given height
proc scan_order {flops chains {row_pitch 5.0}} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set located [lsort -real -index 2 $located]
  set count [llength $located]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($chain * $count) / $chains}]
    set last [expr {(($chain + 1) * $count) / $chains - 1}]
    set band [lrange $located $first $last]
    set rows [dict create]
    foreach entry $band {
      set row [expr {int(floor([lindex $entry 2] / $row_pitch))}]
      dict lappend rows $row $entry
    }
    set members {}
    set east_first 1
    foreach row [lsort -integer [dict keys $rows]] {
      if {$east_first} {
        set row_flops [lsort -real -decreasing -index 1 [dict get $rows $row]]
      } else {
        set row_flops [lsort -real -index 1 [dict get $rows $row]]
      }
      foreach entry $row_flops {
        lappend members [lindex $entry 0]
      }
      set east_first [expr {!$east_first}]
    }
    lappend ordered $members
  }
  return $ordered
}

# Hand an output port from its tie-off to a new driver net
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    # Remove a tie or buffer that now drives nothing
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 \
        && [regexp {^(TIE(LO|HI)|BUF)} $master]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

# Remove the buffers that placement put on a scan loop and that now drive nothing
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      return
    }
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Stitch the scan flops of one clock domain into chains by location, one chain
# for each pair of ports. SDFHx1 has only QN, so every stage inverts the data.
# A chain never ends on a synchronizer's first stage (fc_sync's meta_q),
# because its scan output would then carry a metastable value.
proc stitch_scan_chains {clock scan_ins scan_outs {max_length 700} {last_excluded {*meta_q*}}} {
  set block [ord::get_db_block]
  if {[llength $scan_ins] != [llength $scan_outs] || [llength $scan_ins] == 0} {
    error "scan: $clock needs as many scan inputs as outputs"
  }
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set property [odb::dbIntProperty_find $inst scan_loop]
    if {$property eq "NULL"} {
      continue
    }
    odb::dbProperty_destroy $property
    set loop [$inst findITerm SI]
    set loop_net [$loop getNet]
    $loop disconnect
    remove_dangling $loop_net
    lappend flops $inst
  }
  set chains [llength $scan_ins]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  if {[llength $flops] == 0} {
    error "scan: no scan flop on clock $clock"
  }
  if {$length > $max_length} {
    error "scan: $clock needs chains of $length flops in $chains chains, more than $max_length"
  }
  set index 0
  foreach members [scan_order $flops $chains] scan_in $scan_ins scan_out $scan_outs {
    set in_term [$block findBTerm $scan_in]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
      error "scan: no net on port $scan_in"
    }
    set previous [$in_term getNet]
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [matches_any [[lindex $members $last] getName] $last_excluded]} {
      incr last -1
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_port $scan_out $previous
    puts [format "scan: chain %d on %s, %d flops, %s to %s" $index $clock [llength $members] $scan_in $scan_out]
    incr index
  }
  return [llength $flops]
}
