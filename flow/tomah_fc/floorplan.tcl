# tomah_fc floorplan

# Find the partitions and the die monitor by master
set design_block [ord::get_db_block]
set partitions [dict create]
set monitor ""
foreach inst [$design_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fc_partition"} {
    if {![regexp {u_partition(\d)$} [$inst getName] -> index]} {
      error "partition [$inst getName] has no index"
    }
    dict set partitions $index $inst
  } elseif {$master eq "die_monitor"} {
    set monitor $inst
  }
}
if {[dict size $partitions] != 4 || $monitor eq ""} {
  error "expected four fc_partition instances and one die_monitor"
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set monitor_width [ord::dbu_to_microns [[$monitor getMaster] getWidth]]
set monitor_height [ord::dbu_to_microns [[$monitor getMaster] getHeight]]

# Size the die from the partition outline, the spine and the channels
set row_height 0.27
set site_width 0.054
set spine_width 59.94
set channel_height 10.26
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set die_width [snap_up [expr {2 * $partition_width + $spine_width}] $site_width]
set die_height [snap_up [expr {2 * $partition_height + $channel_height}] $row_height]
set spine_west $partition_width
set spine_east [expr {$die_width - $partition_width}]
set centre_x [expr {$die_width / 2}]
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um, spine %.2f um" \
  $die_width $die_height $partition_width $partition_height [expr {$spine_east - $spine_west}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# Remove the rows under the edge pins. The spine's M5 straps stop short of the
# pins there, so rails in those rows would have no strap to join.
set pin_clearance [ord::microns_to_dbu 0.54]
set die_top [[$design_block getDieArea] yMax]
foreach row [$design_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $pin_clearance || [$box yMax] > $die_top - $pin_clearance} {
    odb::dbRow_destroy $row
  }
}

# Place the partitions two a side, all pin bands facing the spine
set north_y [expr {$die_height - $partition_height}]
set east_x [expr {$die_width - $partition_width}]
set quadrants [dict create \
  0 [list 0 $north_y R0] \
  1 [list 0 0 MX] \
  2 [list $east_x $north_y MY] \
  3 [list $east_x 0 R180]]
# Snap each block onto the track grid, stepping back from the die edge where
# place_macro rounds a north or east block beyond it.
proc place_on_track {inst x y orientation} {
  set die [[ord::get_db_block] getDieArea]
  set step 0.048
  for {set attempt 0} {$attempt < 16} {incr attempt} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set over_x [expr {[$box xMax] - [$die xMax]}]
    set over_y [expr {[$box yMax] - [$die yMax]}]
    if {$over_x <= 0 && $over_y <= 0} {
      return
    }
    if {$over_x > 0} {
      set x [expr {$x - $step}]
    }
    if {$over_y > 0} {
      set y [expr {$y - $step}]
    }
  }
  error "[$inst getName] finds no place on track inside the die"
}
dict for {index quadrant} $quadrants {
  place_on_track [dict get $partitions $index] {*}$quadrant
}

# Place the die monitor in the spine, its top edge level with the south partitions
set monitor_gap 0.0
set monitor_x [expr {$centre_x - $monitor_width / 2}]
set monitor_y [expr {$partition_height - $monitor_height - $monitor_gap}]
place_on_track $monitor $monitor_x $monitor_y R0
foreach inst [$design_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep cells and wires on M1 to M7 out of the monitor
set keepout [$monitor getBBox]
set keepout_xl [$keepout xMin]
set keepout_yl [$keepout yMin]
set keepout_xh [$keepout xMax]
set keepout_yh [$keepout yMax]
odb::dbBlockage_create $design_block $keepout_xl $keepout_yl $keepout_xh $keepout_yh
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $design_block [$tech findLayer $layer] $keepout_xl $keepout_yl $keepout_xh $keepout_yh
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" \
  [ord::dbu_to_microns $keepout_xl] [ord::dbu_to_microns $keepout_yl] \
  [ord::dbu_to_microns $keepout_xh] [ord::dbu_to_microns $keepout_yh]]

# Sort the scan bits by the side of the partition that their chain serves
proc port_partition {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {u_partition(\d)$} $name -> index]} {
      return $index
    }
  }
  return ""
}
set scan_sides [dict create west_scan {} spine_scan {} east_scan {}]
foreach port [lsort -dictionary [lmap port [get_ports {scan_in[*] scan_out[*]}] {get_full_name $port}]] {
  set index [port_partition $port]
  if {$index eq ""} {
    dict lappend scan_sides spine_scan $port
  } elseif {$index < 2} {
    dict lappend scan_sides west_scan $port
  } else {
    dict lappend scan_sides east_scan $port
  }
}

# Pins on the north edge, west to east, in data-flow order
set north_pin_groups {
  queue0 {edge_queue0_valid edge_queue0_ready edge_queue0_data*}
  queue1 {edge_queue1_valid edge_queue1_ready edge_queue1_data*}
  update0 {edge_update0_*}
  update1 {edge_update1_*}
  update2 {edge_update2_*}
  update3 {edge_update3_*}
  clock {clk}
  update4 {edge_update4_*}
  update5 {edge_update5_*}
  update6 {edge_update6_*}
  update7 {edge_update7_*}
  queue2 {edge_queue2_valid edge_queue2_ready edge_queue2_data*}
  queue3 {edge_queue3_valid edge_queue3_ready edge_queue3_data*}
}

# Pins at the south end of the spine, west to east
set south_pin_groups {
  west_scan {}
  ahb {ahb_*}
  fabric {hclk hresetn}
  control {rst_n test_mode scan_en mbist_mode mbist_done mbist_fail}
  spine_scan {}
  east_scan {}
}

# Collect the ports of each edge in order
proc edge_ports {groups sides} {
  set ports {}
  foreach {group patterns} $groups {
    set names {}
    if {[dict exists $sides $group]} {
      set names [dict get $sides $group]
    }
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    lappend ports {*}[lsort -dictionary -unique $names]
  }
  return $ports
}
set north_ports [edge_ports $north_pin_groups {}]
set south_ports [edge_ports $south_pin_groups $scan_sides]
set all_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set placed_ports [lsort [concat $north_ports $south_ports]]
if {$placed_ports ne $all_ports} {
  error "pin groups hold [llength $placed_ports] of [llength $all_ports] ports, or hold one twice"
}

# Spread one edge's pins evenly over the spine, alternating layers, each on a track
proc place_edge_pins {ports layers edge} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : 0.0}]
  set low [expr {$::spine_west + $::edge_span_margin}]
  set high [expr {$::spine_east - $::edge_span_margin}]
  # Leave one track of the widest pitch at the east end for rounding up.
  set step [expr {($high - $low - 0.064) / ([llength $ports] - 1)}]
  set last [dict create]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    lassign [$grid getGridPatternX 0] origin count spacing
    set offset [ord::dbu_to_microns $origin]
    set pitch [ord::dbu_to_microns $spacing]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set track [expr {ceil(($low + $index * $step - $offset) / $pitch - 1e-9)}]
    if {[dict exists $last $layer] && $track <= [dict get $last $layer] + 1} {
      set track [expr {[dict get $last $layer] + 2}]
    }
    dict set last $layer $track
    set x [expr {$offset + $track * $pitch}]
    if {$x > $high} {
      error "$edge pins overrun the spine on $layer at $port"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width [expr {10 * $width}]] -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge over %.2f um, %.1f a micron" [llength $ports] $edge [expr {$high - $low}] \
    [expr {[llength $ports] / ($high - $low)}]]
}
set edge_span_margin 1.0
place_edge_pins $north_ports {M5 M7} north
place_edge_pins $south_ports {M5 M7} south

# Insert well taps, keeping rows clear of the block halos
set macro_halo 1.08
tapcell \
  -distance 25 \
  -tapcell_master [primary_cell TAPCELL] \
  -endcap_master [primary_cell TAPCELL] \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Fix a cell in the row at a point, on the first free sites from x towards
# the east (step 1) or the west (step -1), in microns
set row_cells [dict create]
proc anchor_instance {inst x y step} {
  set design_block [ord::get_db_block]
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  set found ""
  foreach row [$design_block getRows] {
    set box [$row getBBox]
    if {$y_dbu >= [$box yMin] && $y_dbu < [$box yMax] && $x_dbu >= [$box xMin] && $x_dbu < [$box xMax]} {
      set found $row
    }
  }
  if {$found eq ""} {
    error "[$inst getName] has no row at $x $y"
  }
  set row_box [$found getBBox]
  set row_key [$found getName]
  if {![dict exists $::row_cells $row_key]} {
    set spans {}
    foreach other [$design_block getInsts] {
      set box [$other getBBox]
      if {[$other isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    dict set ::row_cells $row_key $spans
  }
  set spans [dict get $::row_cells $row_key]
  set site_width [[$found getSite] getWidth]
  set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width * $site_width}]
  set cell_x [expr {[$row_box xMin] + ($x_dbu - [$row_box xMin]) / $site_width * $site_width}]
  if {$step < 0} {
    set cell_x [expr {$cell_x - $width}]
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span low high
      if {$cell_x < $high && $cell_x + $width > $low} {
        set cell_x [expr {$step > 0 ? $high : $low - $width}]
        set cell_x [expr {[$row_box xMin] + ($cell_x - [$row_box xMin]) / $site_width * $site_width}]
        set moved 1
      }
    }
  }
  if {$cell_x < [$row_box xMin] || $cell_x + $width > [$row_box xMax]} {
    error "[$inst getName] finds no free sites in row $row_key"
  }
  $inst setOrient [$found getOrient]
  $inst setLocation $cell_x [$row_box yMin]
  $inst setPlacementStatus FIRM
  dict lappend ::row_cells $row_key [list $cell_x [expr {$cell_x + $width}]]
}

# Keep the core reset synchronizer at the north edge. Its output masks every
# edge ready and queue valid as soon as rst_n falls, so it must sit by the
# edge ports, while rst_n itself is bounded as an asynchronous input.
set core_sync {}
foreach inst [$design_block getInsts] {
  if {[string match {u_spine.u_reset.u_core_sync.*} [$inst getName]]} {
    anchor_instance $inst [expr {$centre_x - 3.0}] [expr {$die_height - 6.0}] 1
    lappend core_sync $inst
  }
}
if {[llength $core_sync] != 2} {
  error "expected the two flops of the core reset synchronizer, found [llength $core_sync]"
}
puts "floorplan: core reset synchronizer fixed at the north edge"

# Keep the MBIST controller at the south end with the register file and the
# test ports. Its command bus has a register at every pin band, which would
# otherwise draw the controller north of the keep-out.
set mbist_x [expr {$centre_x - 8.0}]
set mbist_y 30.0
set mbist_flops 0
foreach inst [$design_block getInsts] {
  if {[string match {u_spine.u_mbist.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    anchor_instance $inst $mbist_x [expr {$mbist_y + ($mbist_flops / 8) * 0.54}] 1
    incr mbist_flops
  }
}
if {$mbist_flops == 0} {
  error "no MBIST controller register found"
}
puts "floorplan: $mbist_flops MBIST controller registers fixed at the south end"

# Find the flop behind a net, through buffers and inverters
proc source_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Fix each partition's transport registers against its pin band, every
# register level with the pin that it drives. A partition gets only 40% of the
# period from its pins, so the spine's register must sit at the pin, and the
# mirrored south pair reverses the pin order, which is followed pin by pin.
set band_gap 2.0
dict for {index inst} $partitions {
  set box [$inst getBBox]
  set west_side [expr {$index < 2}]
  set edge_x [ord::dbu_to_microns [expr {$west_side ? [$box xMax] : [$box xMin]}]]
  set start_x [expr {$west_side ? $edge_x + $band_gap : $edge_x - $band_gap}]
  set step [expr {$west_side ? 1 : -1}]
  set fixed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set flop [source_flop $net]
    if {$flop eq "" || [$flop getPlacementStatus] eq "FIRM"} {
      continue
    }
    set pin [$iterm getBBox]
    anchor_instance $flop $start_x [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]] $step
    incr fixed
  }
  puts [format "floorplan: %d transport registers fixed against the pins of %s" $fixed [$inst getName]]
}

# Build the power grid
source [file join $flow_root flow tomah_fc pdn.tcl]

# Give each tied pin a tie cell of its own. One tie cell drove both reset
# synchronizers, and its long net reached their set and reset pins with
# 447 ps of slew (runs/first-signoff.rst). Placement puts each beside its pin.
foreach {cell pin} {TIEHIx1 H TIELOx1 L} {
  set library [get_name [get_property [lindex [get_lib_cells */[primary_cell $cell]] 0] library]]
  repair_tie_fanout -separation 0.5 $library/[primary_cell $cell]/$pin
}

# Leave the new tie cells to global placement, as every other cell
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}
global_connect
