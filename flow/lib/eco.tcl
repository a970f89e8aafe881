# Engineering change stage

# Runs the level's scripted changes (flow/LEVEL/eco.tcl) on the routed and
# filled database of the final stage. Unchanged cells stay where they are; new
# and resized cells are legalized around them, the nets whose pins changed or
# moved lose their wires and get new global routes, the detailed router routes
# them, and the rows are filled again as in the final stage.

source [file join $flow_root flow lib vt.tcl]
source [file join $flow_root flow $block place.tcl]
source [file join $flow_root flow $block route.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set report_dir [file join $level_dir reports]
file mkdir $report_dir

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

# Buffer each signal port that meets anything but one buffer, as sign-off
# wants a buffer between a switching port and the logic. Clock nets and ports
# on no net are left out.
proc eco_buffer_ports {buffer_cell} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -buffer_name eco_port_buffer_$count -net_name eco_port_net_$count
    incr count
  }
  puts "eco: $count ports buffered"
  return $count
}

# Buffer the pins that stay over their slew limit, one buffer for each net,
# placed at the net's driver so that it drives the long wire in the driver's
# stead. Output pins over (a weak driver's own edge) are left to the swaps.
proc eco_buffer_slew_pins {buffer_cell} {
  set by_net {}
  foreach name [vt_slew_violators] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net pins} $by_net {
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      puts "eco: net $net has [llength $drivers] drivers; not buffered"
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
    puts "eco: net $net: [llength $pins] pins over their slew limit buffered at ($x, $y)"
    incr count
  }
  puts "eco: $count nets buffered for slew"
  return $count
}

# The routed wires are timed by the final stage's extraction, which the stage
# runner reads before the constraints (flow/lib/stage.tcl). Extracting here
# would take the router's patches off the wires that stay, and the detailed
# router then met 676,171 markers a third of the way through its first pass.
eco_slack "routed"

# Keep every net's pins and every cell's master, then take out the fill. A
# cell that changes flavour counts as changed too, so its nets are routed
# again: the router picks new access points for it and its row neighbours,
# and beside kept wires it stopped on their pins with DRT-1231 (run P12's
# first ECOs). Flavour swaps belong to the swap stage after routing.
set pins_before [eco_net_pins]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# The level's changes
source [file join $flow_root flow $block eco.tcl]

# Legalize only the new and resized cells
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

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
  set log_file [file join $level_dir logs eco.log]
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

# Fill the rows again and check as the final stage does
source [file join $flow_root flow lib final.tcl]
