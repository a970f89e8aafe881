# Engineering change stage

# Runs the level's scripted changes (flow/LEVEL/eco.tcl) on the routed and
# filled database of the final stage. Unchanged cells stay where they are; new
# and resized cells are legalized around them, the nets whose pins changed or
# moved lose their wires and get new global routes, the detailed router routes
# them, and the rows are filled again as in the final stage.

source [file join $flow_root flow lib vt.tcl]
source [file join $flow_root flow lib eco_route.tcl]
source [file join $flow_root flow $block place.tcl]
source [file join $flow_root flow $block route.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set report_dir [file join $level_dir reports]
file mkdir $report_dir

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

# Take the wires off the nets whose pins changed or moved, and route them
eco_route_changed $pins_before $report_dir [file join $level_dir logs eco.log]

# Fill the rows again and check as the final stage does
source [file join $flow_root flow lib final.tcl]
