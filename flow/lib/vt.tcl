# Threshold-flavour swaps on a routed database
#
# The kit's three flavours of a cell (L, R and SL) share one footprint: their
# LEF views differ only in the implant obstructions, so a cell that changes
# flavour keeps its place, its pins and its wires, and no routing runs. SL is
# the fastest flavour and R the slowest; R also has the smallest input
# capacitance. Each swap is timed by the routed wires' extraction that the
# calling stage has read.

set vt_suffix_pattern {_ASAP7_75t_(L|R|SL)$}
set vt_slower [dict create SL L L R]
set vt_swaps {}

# A master's name without its flavour, so that flavours of one cell compare
# equal
proc vt_footprint {master_name} {
  regsub $::vt_suffix_pattern $master_name {_ASAP7_75t} footprint
  return $footprint
}

# The flavour of a standard cell, or an empty string for anything else
proc vt_flavour {cell} {
  if {[regexp $::vt_suffix_pattern [get_property $cell ref_name] -> flavour]} {
    return $flavour
  }
  return ""
}

# Give a cell another flavour of its master; returns 1 when it changed
proc vt_swap {cell flavour reason} {
  set master_name [get_property $cell ref_name]
  if {![regexp $::vt_suffix_pattern $master_name -> old]} {
    return 0
  }
  if {$old eq $flavour} {
    return 0
  }
  regsub $::vt_suffix_pattern $master_name "_ASAP7_75t_$flavour" new_name
  set master [[ord::get_db] findMaster $new_name]
  if {$master eq "NULL"} {
    return 0
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch]} {
    return 0
  }
  $inst swapMaster $master
  lappend ::vt_swaps [list [get_full_name $cell] $master_name $new_name $reason]
  return 1
}

# Pins over their maximum transition, at any loaded corner
proc vt_slew_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The cells that drive the net of a pin (the pin's own cell for an output)
proc vt_pin_drivers {pin} {
  if {[get_property $pin direction] eq "output"} {
    return [list [get_cells -of_objects $pin]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set cells {}
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    lappend cells [get_cells -of_objects $driver]
  }
  return $cells
}

# The worst hold slack at a cell's outputs, over the loaded corners, in ps
proc vt_hold_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The worst setup slack at a cell's outputs, over the loaded corners, in ps
proc vt_setup_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slew: the driver of each pin over its limit goes to SL, and in later rounds
# the drivers of that driver's inputs too, since a sharper input edge gives a
# sharper output. Returns the pins still over.
proc vt_repair_slew {{rounds 3}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [vt_slew_violators]
    if {[llength $pins] == 0} {
      break
    }
    set count 0
    foreach name $pins {
      foreach driver [vt_pin_drivers [get_pins $name]] {
        set cells [list $driver]
        if {$round > 1} {
          foreach input [get_pins -of_objects $driver -filter "direction==input"] {
            lappend cells {*}[vt_pin_drivers $input]
          }
        }
        foreach cell $cells {
          incr count [vt_swap $cell SL slew]
        }
      }
    }
    puts "vt: slew round $round: [llength $pins] pins over their limit, $count cells to SL"
    if {$count == 0} {
      break
    }
  }
  set pins [vt_slew_violators]
  puts "vt: slew: [llength $pins] pins over their limit"
  return $pins
}

# The worst slack over the loaded corners, in ps, from a path search at each
# corner. After in-place swaps of registers, worst_slack read -806.1 ps at SS
# (and -711.4 and -654.7 at TT and FF) on run P13's partition while
# report_checks in the same session found -12.3 ps, as did a new session on
# the saved layout; the path search is the one that agrees.
proc vt_worst_slack {min_max} {
  set worst 1e6
  foreach corner $::corners {
    set slack [vt_corner_slack $corner $min_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The worst slack at one corner, by the same search
proc vt_corner_slack {corner min_max} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup: every cell on a path with less than margin_ps of setup slack goes to
# SL, unless its own hold slack is below hold_floor_ps
proc vt_repair_setup {margin_ps hold_floor_ps {rounds 8}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    if {[llength $paths] == 0} {
      break
    }
    # Collect first and swap after: a swap invalidates the paths found
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || [vt_flavour $cell] in {"" SL}} {
          continue
        }
        dict set cells [get_full_name $cell] 1
      }
    }
    set paths {}
    set count 0
    set held 0
    foreach name [dict keys $cells] {
      set cell [get_cells $name]
      if {[vt_hold_slack $cell] < $hold_floor_ps} {
        incr held
        continue
      }
      incr count [vt_swap $cell SL setup]
    }
    puts [format "vt: setup round %d: %d cells on paths under %.1f ps, %d to SL, %d kept for hold, worst %.1f ps" \
      $round [dict size $cells] $margin_ps $count $held [vt_worst_slack max]]
    if {$count == 0} {
      break
    }
  }
}

# The clock cells that drive a register's clock pin, from the port down to
# the register: each buffer's input, or a clock gate's CLK, is followed back
# to its net's driver. A hardened partition's clock pin is clk.
proc vt_clock_chain {inst} {
  set chain {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set chain [linsert $chain 0 [$cell getName]]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs {}
      foreach candidate [$cell getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set iterm [lindex $inputs 0]
    }
  }
  return $chain
}

# A flavour's neighbour: faster (SL before L before R) or slower
proc vt_step {flavour direction} {
  set order {SL L R}
  set index [expr {[lsearch -exact $order $flavour] + ($direction eq "faster" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return [lindex $order $index]
}

# The worst setup slack over the loaded corners at some endpoints, by path search
proc vt_endpoint_slack {pins} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup by clock skew, for paths whose data cells are all SL already: on each
# path with less than margin_ps of setup slack, the clock cells that only the
# launching register's branch passes go one flavour faster, and those that
# only the capturing register's branch passes one flavour slower, one cell at
# a time. A swap stays only if the worst slack of the paths that named the
# cell rises, the worst setup slack over all paths does not fall, and no
# corner's worst hold slack falls below the lower of its value before and
# hold_floor_ps; otherwise it is undone. Both branches keep their wires.
proc vt_repair_setup_skew {margin_ps hold_floor_ps {rounds 4}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    if {[llength $paths] == 0} {
      break
    }
    # Collect each path's branch cells first: swaps invalidate the paths found
    set candidates {}
    set endpoints {}
    foreach path $paths {
      set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
      set end_pin [get_property $path endpoint]
      if {$start_cell eq ""} {
        continue
      }
      set launch [vt_clock_chain [sta::sta_to_db_inst $start_cell]]
      set end_cell [get_cells -quiet -of_objects $end_pin]
      if {$end_cell ne ""} {
        set capture [vt_clock_chain [sta::sta_to_db_inst $end_cell]]
        set common 0
        while {$common < [llength $launch] && $common < [llength $capture]
               && [lindex $launch $common] eq [lindex $capture $common]} {
          incr common
        }
      } else {
        # An output port: its budget counts from a reference register whose
        # branch is not on the path, so only the leaf cell that drives the
        # launching register is tried
        set capture {}
        set common [expr {max(0, [llength $launch] - 1)}]
      }
      set end_name [get_full_name $end_pin]
      foreach name [lrange $launch $common end] {
        dict set candidates $name faster
        dict lappend endpoints $name $end_name
      }
      foreach name [lrange $capture $common end] {
        if {![dict exists $candidates $name] || [dict get $candidates $name] eq "slower"} {
          dict set candidates $name slower
          dict lappend endpoints $name $end_name
        }
      }
    }
    set paths {}
    set kept 0
    set tried 0
    dict for {name direction} $candidates {
      set cell [get_cells $name]
      set flavour [vt_flavour $cell]
      set target [vt_step $flavour $direction]
      if {$flavour eq "" || $target eq ""} {
        continue
      }
      set pins {}
      foreach end_name [lsort -unique [dict get $endpoints $name]] {
        set pin [get_pins -quiet $end_name]
        if {$pin eq ""} {
          set pin [get_ports $end_name]
        }
        lappend pins $pin
      }
      set own_before [vt_endpoint_slack $pins]
      set setup_before [vt_worst_slack max]
      set hold_before {}
      foreach corner $::corners {
        dict set hold_before $corner [vt_corner_slack $corner min]
      }
      set master_before [get_property $cell ref_name]
      if {![vt_swap $cell $target skew]} {
        continue
      }
      incr tried
      set good [expr {[vt_endpoint_slack $pins] > $own_before + 0.05
                      && [vt_worst_slack max] >= min($setup_before, $margin_ps) - 0.01}]
      foreach corner $::corners {
        set floor [expr {min([dict get $hold_before $corner], $hold_floor_ps)}]
        if {[vt_corner_slack $corner min] < $floor} {
          set good 0
        }
      }
      if {$good} {
        incr kept
        continue
      }
      # Undo: put the master back and drop the record of the swap
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $master_before]
      set ::vt_swaps [lrange $::vt_swaps 0 end-1]
    }
    puts [format "vt: skew round %d: %d clock cells on paths under %.1f ps, %d tried, %d kept, worst %.1f ps" \
      $round [dict size $candidates] $margin_ps $tried $kept [vt_worst_slack max]]
    if {$kept == 0} {
      break
    }
  }
}

# Hold: on each path with less than margin_ps of hold slack, the cell with the
# most setup slack, above setup_floor_ps, goes one flavour slower
proc vt_repair_hold {margin_ps setup_floor_ps {rounds 10}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    if {[llength $paths] == 0} {
      break
    }
    # Collect each path's cells first and choose after: slack queries and
    # swaps invalidate the paths found
    set path_cells {}
    foreach path $paths {
      set names {}
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || ![dict exists $::vt_slower [vt_flavour $cell]]} {
          continue
        }
        lappend names [get_full_name $cell]
      }
      lappend path_cells [lsort -unique $names]
    }
    set count_paths [llength $paths]
    set paths {}
    set count 0
    foreach names $path_cells {
      set best ""
      set best_slack $setup_floor_ps
      foreach name $names {
        set cell [get_cells $name]
        set slack [vt_setup_slack $cell]
        if {$slack > $best_slack} {
          set best $cell
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        incr count [vt_swap $best [dict get $::vt_slower [vt_flavour $best]] hold]
      }
    }
    puts [format "vt: hold round %d: %d paths under %.1f ps, %d cells one flavour slower, worst %.1f ps" \
      $round $count_paths $margin_ps $count [vt_worst_slack min]]
    if {$count == 0} {
      break
    }
  }
}

# Write the swaps made so far, one a line
proc vt_write_swaps {file} {
  set handle [open $file w]
  foreach swap $::vt_swaps {
    puts $handle [join $swap "\t"]
  }
  close $handle
  puts "vt: [llength $::vt_swaps] swaps written to $file"
}
