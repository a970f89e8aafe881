# tomah_fc engineering changes

# Each change answers a miss of the routed and filled final layout, read by
# the final stage's extraction. Setup and hold are met by the swap stage after
# this one (run T14: +6.9 ps setup at SS, +7.0 ps hold at FF at sign-off), so
# no timing repair here: run T12's ECO with hold and setup repair touched 751
# nets, and routing only those stopped at 547 markers in the spine (metal
# spacing on M1 and M2 beside the new cells), so that every net was routed
# again (81 min).

# Slew: on T14's final layout one pin stayed over the 320 ps limit at SS and
# FF, clone_1__21467_/SE (an ICGx1's scan enable, 332.3 ps at SS at sign-off).
# It is the far end of a scan-enable net of 15 loads, 168 um north of its
# driver, which is a BUFx16f in SL already; the other 14 loads sit within
# 10 um of the driver. A buffer at the driver would drive the same long wire,
# whose own resistance and capacitance make most of the slew; a repeater
# halfway along splits it into two halves of a quarter of the wire delay
# each. So each net with input pins over the limit gets one buffer halfway
# between its driver and the centre of those pins, and the buffer drives
# those pins alone.
proc eco_repeat_slew_pins {buffer_cell} {
  set by_net {}
  foreach name [vt_slew_violators] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      puts "eco: $name is an output over its slew limit; left to the swap stage"
      continue
    }
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {net pins} $by_net {
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      error "eco: net $net has [llength $drivers] drivers; no repeater placed"
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set load_x 0.0
    set load_y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    set load_x [expr {$load_x / [llength $pins]}]
    set load_y [expr {$load_y / [llength $pins]}]
    set x [expr {($driver_x + $load_x) / 2.0}]
    set y [expr {($driver_y + $load_y) / 2.0}]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name eco_repeater_$count -net_name eco_repeater_net_$count
    puts [format "eco: net %s: %d pins over their slew limit, repeater at (%.1f, %.1f) um, driver at (%.1f, %.1f), pins at (%.1f, %.1f)" \
      $net [llength $pins] $x $y $driver_x $driver_y $load_x $load_y]
    incr count
  }
  puts "eco: $count nets get a repeater for slew"
  return $count
}

eco_repeat_slew_pins [primary_cell BUFx4]

# Hold: run T20's swap stage left hold at -5.9 ps at FF on paths whose cells
# were all R already, and sign-off missed hold in the shift mode by 2.0 ps at
# FF from scan_in[51] into u_partition3/scan_in[12] (a port, two buffers and
# the partition's pin). A swap cannot slow such a path, so each endpoint under
# the margin gets a slow buffer at its own pin, and one more in each later
# round while it stays under (a trial's first round took the worst endpoint
# from -8.6 to -3.1 ps at FF). An endpoint keeps its path
# unless its setup slack stays above the floor, except on paths from a scan
# input port: the functional and BIST modes do not time those (scan_inputs.sdc)
# and the shift mode times them at 10 ns, while this stage's flow mode times
# them at the functional period.
proc eco_delay_hold_pins {buffer_cell margin_ps setup_floor_ps round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin_ps] {
    set pin [get_property $path endpoint]
    set start [get_full_name [get_property $path startpoint]]
    dict set endpoints [get_full_name $pin] [list [get_property $path slack] $start]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {name entry} $endpoints {
    lassign $entry slack start
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: hold endpoint $name is a port; left"
      continue
    }
    set setup [vt_endpoint_slack $pin]
    if {![string match scan_in* $start] && $setup < $setup_floor_ps} {
      puts [format "eco: hold endpoint %s at %.1f ps left, setup slack %.1f ps" $name $slack $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_hold_buffer_${round}_$count -net_name eco_hold_net_${round}_$count
    puts [format "eco: round %d: hold endpoint %s at %.1f ps from %s, setup slack %.1f ps: buffer at (%.1f, %.1f)" \
      $round $name $slack $start $setup $x $y]
    incr count
  }
  puts "eco: round $round: $count hold endpoints get a buffer"
  return $count
}

for {set round 1} {$round <= 3} {incr round} {
  if {[eco_delay_hold_pins BUFx2_ASAP7_75t_R 3 30 $round] == 0} {
    break
  }
}
eco_slack "repaired"
foreach name [vt_slew_violators] {
  puts "eco: still over its slew limit before routing: $name"
}

# Only the nets that the changes touched are routed again. Run T15's ECO
# routed every net (::eco_reroute_all, 58 min), because rereading the routed
# database held the clock wires to the tree's non-default rule; the stage now
# takes that rule off the nets that keep their wires (flow/lib/eco.tcl).
