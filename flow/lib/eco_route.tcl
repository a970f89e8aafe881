# Procedures of the engineering change stages

package require sha256

# Worst setup and hold slack at each loaded corner, in ps
proc eco_slack {label} {
  foreach corner $::corners {
    puts [format "eco: %s: %s setup %.1f ps (total %.1f ps), hold %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}

# Detailed routing of the ECO
proc eco_detailed_route {report_dir} {
  detailed_route \
    -droute_end_iter 64 \
    -or_seed 1 \
    -output_drc [file join $report_dir eco_drc.rpt] \
    -drc_report_iter_step 10 \
    -verbose 1
}

# Each signal net's pins, with their cells' masters and places
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [list PORT [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Take the wires off the nets whose pins changed or moved since
# pins_before, route them, and count the router's markers
proc eco_route_changed {pins_before report_dir log_file} {
  # Take the wires off the nets whose pins changed or moved
  set pins_after [eco_net_pins]
  set rerouted 0
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [[ord::get_db_block] findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"

  # Route only when a change touched a net
  if {$rerouted > 0} {
    global_route -end_incremental -resistance_aware -verbose

    # A level may take the wires off every signal net as well, clock nets
    # included, so that the detailed router lays them all again along the
    # global-route guides that they keep (::eco_reroute_all in its changes)
    if {[info exists ::eco_reroute_all] && $::eco_reroute_all} {
      set cleared_nets 0
      foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr cleared_nets
        }
      }
      puts "eco: every signal net is routed again: $cleared_nets nets lose their wires"
    }

    # Take the tree's non-default rule off the nets that keep their wires. Read
    # back from the database, their tapered ends at the pins, which the router
    # laid at the default width and spacing, are held to the rule's double
    # spacing: on run T14's final layout, with no change at all, one pass of the
    # router met 569 spacing markers on M1 and M2 in the spine, and none with
    # the rule taken off (runs/eco-incremental.rst). Nets that lost their wires
    # keep the rule and are routed under it.
    set unruled 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
        continue
      }
      $net setNonDefaultRule NULL
      incr unruled
    }
    puts "eco: $unruled nets that keep their wires lose the tree's non-default rule"

    # Route them, and count the markers that remain. The router can stop on a
    # pin of a net that no change touched, finding no access point for it beside
    # the wires that stay (DRT-1231, run P12's first ECO): take the wires off
    # each such pin's net, which keeps its global-route guides, and route again.
    set cleared {}
    for {set attempt 1} {1} {incr attempt} {
      if {![catch {eco_detailed_route $report_dir} message]} {
        break
      }
      if {![string match *DRT-1231* $message] || $attempt >= 5} {
        error $message
      }
      flush stdout
      if {![file exists $log_file]} {
        error "eco: $message, and no log at $log_file to name the pin"
      }
      set handle [open $log_file]
      set text [read $handle]
      close $handle
      set new 0
      foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {[dict exists $cleared $pin]} {
          continue
        }
        dict set cleared $pin 1
        set iterm [[ord::get_db_block] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "eco: no net found on pin $pin"
        }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        puts "eco: pin $pin has no access point; net [$net getName] loses its wires"
        incr new
      }
      if {$new == 0} {
        error "eco: $message, and the log names no new pin"
      }
    }
    set markers 0
    set handle [open [file join $report_dir eco_drc.rpt]]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*violation type:} $line]} {
        incr markers
      }
    }
    close $handle
    puts "eco: $markers router violations"
    if {$markers > 0} {
      set ::stage_failure "check: routing FAILED: $markers router violations after the changes"
    }
  }
  return $rerouted
}

# Shapes of a net's routed wire, one line each, to compare before and after
proc eco_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set layer [$shape cget -layer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

proc eco_wire_digest {shapes} {
  return [::sha2::sha256 -hex [join $shapes "\n"]]
}

# Digest of every clock net's wire shapes, by net name
proc eco_clock_digests {} {
  set digests {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set digests [$net getName] [eco_wire_digest [eco_wire_shapes $net]]
    }
  }
  return $digests
}
