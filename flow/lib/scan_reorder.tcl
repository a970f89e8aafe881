# Scan chain order after the clock tree

# Find the scan inputs and scan output ports that a net reaches through buffers
proc scan_loads {net {depth 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $iterm]
    } elseif {$depth < 12 && [regexp {^(BUF|INV|HB)} $cell]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

# Trace one chain from its scan input port to its scan output port
proc trace_scan_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $scan_in]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    error "scan: no net on port $scan_in"
  }
  set loads [scan_loads [$in_term getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
    error "scan: $scan_in reaches [llength $loads] scan loads, not one scan input"
  }
  set members {}
  set iterm [lindex $loads 0 1]
  while {1} {
    set inst [$iterm getInst]
    lappend members $inst
    if {[llength $members] > 100000} {
      error "scan: chain from $scan_in does not end"
    }
    set loads [scan_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} {
      error "scan: [$inst getName] in the chain from $scan_in reaches [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind iterm
    if {$kind eq "port"} {
      if {[$iterm getName] ne $scan_out} {
        error "scan: chain from $scan_in ends at [$iterm getName], not $scan_out"
      }
      return $members
    }
  }
}

# Walk back from a scan output port through the buffers that serve it alone
# to the pin or port that the chain's last flop drives. A buffer whose
# output also has functional loads stays with the old flop.
proc scan_tail {scan_out} {
  set sink [[ord::get_db_block] findBTerm $scan_out]
  set net [$sink getNet]
  while {1} {
    set driver "NULL"
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $sink
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Order flops by nearest neighbour from a start point, with an optional last flop
proc nearest_order {flops start {last ""}} {
  set left {}
  foreach inst $flops {
    if {$inst ne $last} {
      lappend left [list $inst [inst_centre $inst]]
    }
  }
  set ordered {}
  set point $start
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set d [distance $point [lindex $entry 1]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set entry [lindex $left $best]
    lappend ordered [lindex $entry 0]
    set point [lindex $entry 1]
    set left [lreplace $left $best $best]
  }
  if {$last ne ""} {
    lappend ordered $last
  }
  return $ordered
}

# Stitch the chains of one clock domain again after the clock tree, so that
# neighbours share a leaf clock net and need no hold buffer. Flops are grouped
# by the net on their clock pin. The groups are cut into one sector for each
# chain, fanning out from behind the scan ports, so that each chain runs out
# along one half of its sector and back along the other, and ends at its flop
# nearest the scan output port. Hops between leaf nets remain only where a chain passes from
# one group to the next.
proc reorder_scan_chains {clock scan_ins scan_outs {max_length 700} {last_excluded {*meta_q*}}} {
  set block [ord::get_db_block]
  set chains [llength $scan_ins]

  # Trace the chains and keep their port connections
  set flops {}
  set heads {}
  set tails {}
  set old_nets {}
  foreach scan_in $scan_ins scan_out $scan_outs {
    set members [trace_scan_chain $scan_in $scan_out]
    lappend heads [[[lindex $members 0] findITerm SI] getNet]
    lappend tails [scan_tail $scan_out]
    lappend flops {*}$members
  }
  foreach tail $tails {
    $tail disconnect
  }
  foreach inst $flops {
    set input [$inst findITerm SI]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
  }

  # Group the flops by leaf clock net
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Sort the groups by angle around a point behind the scan ports, as far
  # behind them as the groups reach to either side. Around the ports
  # themselves, a narrow region such as the spine gives sectors too thin to
  # hold a flop near the ports.
  set ports [concat $scan_ins $scan_outs]
  set port_x 0.0
  set port_y 0.0
  foreach port $ports {
    lassign [port_centre $port] x y
    set port_x [expr {$port_x + $x / [llength $ports]}]
    set port_y [expr {$port_y + $y / [llength $ports]}]
  }
  set core [$block getCoreArea]
  set towards_x [expr {[ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]] - $port_x}]
  set towards_y [expr {[ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]] - $port_y}]
  set norm [expr {hypot($towards_x, $towards_y)}]
  set towards_x [expr {$towards_x / $norm}]
  set towards_y [expr {$towards_y / $norm}]
  set centres {}
  set reach 0.0
  foreach net [dict keys $groups] {
    set members [dict get $groups $net]
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [inst_centre $inst] flop_x flop_y
      set x [expr {$x + $flop_x / [llength $members]}]
      set y [expr {$y + $flop_y / [llength $members]}]
    }
    lappend centres [list $net $x $y [llength $members]]
    set reach [expr {max($reach, abs($towards_x * ($y - $port_y) - $towards_y * ($x - $port_x)))}]
  }
  set apex_x [expr {$port_x - $towards_x * $reach}]
  set apex_y [expr {$port_y - $towards_y * $reach}]
  set sorted {}
  foreach entry $centres {
    lassign $entry net x y size
    set dx [expr {$x - $apex_x}]
    set dy [expr {$y - $apex_y}]
    set angle [expr {atan2($towards_x * $dy - $towards_y * $dx, $towards_x * $dx + $towards_y * $dy)}]
    lappend sorted [list $net $angle [expr {hypot($dx, $dy)}] $size]
  }
  set sorted [lsort -real -index 1 $sorted]

  # Cut the groups into sectors of about equal length, at group boundaries
  set sectors {}
  set sector {}
  set length 0
  set left [llength $flops]
  set chains_left $chains
  foreach entry $sorted {
    set size [lindex $entry 3]
    set target [expr {double($left) / $chains_left}]
    if {$chains_left > 1 && $length > 0 && ($length + $size > $max_length
      || abs($length + $size - $target) > abs($length - $target))} {
      lappend sectors $sector
      set left [expr {$left - $length}]
      incr chains_left -1
      set sector {}
      set length 0
    }
    lappend sector $entry
    incr length $size
  }
  lappend sectors $sector
  if {[llength $sectors] != $chains} {
    error "scan: $clock cut into [llength $sectors] sectors for $chains chains"
  }

  # Give the sectors to the port pairs in the same turning order
  set pairs {}
  foreach scan_in $scan_ins scan_out $scan_outs head $heads tail $tails {
    lassign [port_centre $scan_out] x y
    set side [expr {$towards_x * ($y - $port_y) - $towards_y * ($x - $port_x)}]
    lappend pairs [list $side $scan_in $scan_out $head $tail]
  }
  set pairs [lsort -real -index 0 $pairs]

  # Run out along the first half of each sector and back along the second,
  # with the flop nearest the scan output port last
  set index 0
  set cross_hops 0
  foreach sector $sectors pair $pairs {
    lassign $pair - scan_in scan_out head tail
    set half [expr {[llength $sector] / 2}]
    set outward [lsort -real -index 2 [lrange $sector 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 2 [lrange $sector $half end]]
    set out_point [port_centre $scan_out]
    set last ""
    set last_distance inf
    foreach entry $sector {
      foreach inst [dict get $groups [lindex $entry 0]] {
        set d [distance $out_point [inst_centre $inst]]
        if {$d < $last_distance && ![matches_any [$inst getName] $last_excluded]} {
          set last $inst
          set last_distance $d
        }
      }
    }
    if {$last eq ""} {
      error "scan: chain to $scan_out has no flop that may end it"
    }
    set last_net [[[$last findITerm CLK] getNet] getName]
    set group_order {}
    foreach entry [concat $outward $inward] {
      if {[lindex $entry 0] ne $last_net} {
        lappend group_order [lindex $entry 0]
      }
    }
    lappend group_order $last_net

    set members {}
    set point [port_centre $scan_in]
    foreach net $group_order {
      set ending [expr {$net eq $last_net ? $last : ""}]
      set ordered [nearest_order [dict get $groups $net] $point $ending]
      lappend members {*}$ordered
      set point [inst_centre [lindex $ordered end]]
    }
    if {[llength $members] > $max_length} {
      error "scan: chain to $scan_out has [llength $members] flops, more than $max_length"
    }

    # Stitch the chain
    set previous $head
    set previous_leaf ""
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr cross_hops
      }
      set previous_leaf $leaf
    }
    $tail connect $previous
    puts [format "scan: chain %d on %s, %d flops in %d leaf groups, %s to %s, last flop %.1f um from its port" \
      $index $clock [llength $members] [llength $group_order] $scan_in $scan_out $last_distance]
    incr index
  }

  # Remove the buffers that drove only a scan input before
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      remove_dangling $net
      incr removed
    }
  }
  puts "scan: $clock chains reordered by leaf clock net, $cross_hops hops between leaf nets, $removed scan nets left undriven removed"

  # Check the new chains from their ports
  foreach scan_in $scan_ins scan_out $scan_outs {
    set members [trace_scan_chain $scan_in $scan_out]
    if {[matches_any [[lindex $members end] getName] $last_excluded]} {
      error "scan: chain to $scan_out ends on [[lindex $members end] getName]"
    }
  }
  return $cross_hops
}
