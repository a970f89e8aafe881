# tomah_fc clock tree

# Estimate clock wires on M5, as in the partition
set_wire_rc -clock -layer M5

# Take the partitions off the clock net while the spine's tree is built. The
# builder otherwise puts them on its macro tree with the spine's clock gates
# and balances the spine to their insertion delay, which left 131 ps of skew
# between neighbouring spine flops.
set design_block [ord::get_db_block]
set clock_net [$design_block findNet clk]
set partition_clocks {}
foreach inst [$design_block getInsts] {
  if {[[$inst getMaster] getName] ne "fc_partition"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    error "[$inst getName]/clk is not on the clk net"
  }
  $iterm disconnect
  lappend partition_clocks $iterm
}

# Build the spine's tree from the north pin
clock_tree_synthesis \
  -root_buf [primary_cell BUFx12] \
  -buf_list [list [primary_cell BUFx4] [primary_cell BUFx8] [primary_cell BUFx12]] \
  -sink_clustering_enable
buffer_lone_clock_sinks [primary_cell BUFx4]

# Place a new buffer near the clock pin
set port_box [[lindex [[$design_block findBTerm clk] getBPins] 0] getBBox]
proc clock_buffer {name cell step} {
  set buffer [odb::dbInst_create $::design_block [[ord::get_db] findMaster [primary_cell $cell]] $name]
  $buffer setLocation [expr {[$::port_box xMin] - [ord::microns_to_dbu [expr {2.0 + 1.0 * $step}]]}] \
    [expr {[$::port_box yMin] - [ord::microns_to_dbu 4.0]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Drive the partitions from a trunk of its own, ahead of the spine's tree: one
# buffer at the clock pin, a repeater north of the keep-out for the south
# pair, and one buffer between the pins of each pair
proc place_buffer {name cell x y} {
  set buffer [odb::dbInst_create $::design_block [[ord::get_db] findMaster [primary_cell $cell]] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc clock_link {name driver sinks} {
  set net [odb::dbNet_create $::design_block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm connect $net
  }
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set north_pins {}
set south_pins {}
foreach iterm $partition_clocks {
  if {[regexp {u_partition[02]$} [[$iterm getInst] getName]]} {
    lappend north_pins $iterm
  } else {
    lappend south_pins $iterm
  }
}
set centre_x [expr {[ord::dbu_to_microns [[$design_block getDieArea] xMax]] / 2}]
set pair_buffers {}
foreach pair {north south} {
  set ys [lmap iterm [set ${pair}_pins] {lindex [pin_centre $iterm] 1}]
  set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  set buffer [place_buffer clk_partition_$pair BUFx16f $centre_x $y]
  clock_link clk_partitions_$pair $buffer [set ${pair}_pins]
  dict set pair_buffers $pair $buffer
}
set port_x [ord::dbu_to_microns [$port_box xMin]]
set port_y [ord::dbu_to_microns [$port_box yMin]]
set repeater [place_buffer clk_partition_repeater BUFx16f $centre_x 160.0]
clock_link clk_partitions_south_trunk $repeater [list [[dict get $pair_buffers south] findITerm A]]
set driver [place_buffer clk_partition_driver BUFx16f [expr {$port_x - 2.0}] [expr {$port_y - 4.0}]]
clock_link clk_partitions $driver [list [[dict get $pair_buffers north] findITerm A] [$repeater findITerm A]]
[$driver findITerm A] connect $clock_net

# Read the partition's own insertion delay at the slow corner from its view,
# midway between its shortest and longest clock path
set handle [open [dict get $partition_libs ss]]
set liberty [read $handle]
close $handle
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $liberty -> partition_min]
    || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $liberty -> partition_max]} {
  error "the partition's slow view has no clock tree paths"
}
set partition_insertion [expr {($partition_min + $partition_max) / 2}]

# Mean clock arrival at the spine's registers and at the partitions' registers
proc spine_latency {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fc_partition"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc partition_latency {} {
  set total 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == fc_partition"] -filter "name == clk"]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins] + $::partition_insertion}]
}

# Delay whichever side is early with buffers ahead of its root, until the
# spine's transport registers and the partitions' pin registers share one
# arrival
set_propagated_clock [all_clocks]
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $driver} {
    lappend spine_sinks $iterm
  }
}
set partitions_sinks [list [$driver findITerm A]]
# Each buffer adds about 27 ps at SS, so the gap can alternate around the
# bound without meeting it: run T14's first tree read 11.1 ps, then -15.2,
# +11.0 and so on through 40 buffers. A buffer that leaves a wider gap than
# the one before it is taken out again, and the loop ends at the narrower
# gap, which must lie within half a buffer's delay.
set balance_limit 10.0
set step_limit 15.0
set stages 0
set last {}
while {$stages < 40} {
  estimate_parasitics -placement
  set spine [spine_latency]
  set partitions [partition_latency]
  puts [format "clock: spine registers at %.1f ps, partition registers at %.1f ps" $spine $partitions]
  set gap [expr {abs($spine - $partitions)}]
  if {[llength $last] > 0 && $gap >= [dict get $last gap]} {
    # Undo the last buffer: its side's sinks go back onto the clock net
    set side [dict get $last side]
    foreach iterm [set ${side}_sinks] {
      $iterm disconnect
    }
    set ${side}_sinks [dict get $last sinks]
    foreach iterm [set ${side}_sinks] {
      $iterm disconnect
      $iterm connect $clock_net
    }
    odb::dbInst_destroy [dict get $last buffer]
    odb::dbNet_destroy [dict get $last head]
    incr stages -1
    estimate_parasitics -placement
    set spine [spine_latency]
    set partitions [partition_latency]
    puts [format "clock: last delay buffer taken out: spine registers at %.1f ps, partition registers at %.1f ps" \
      $spine $partitions]
    break
  }
  if {$gap <= $balance_limit} {
    break
  }
  if {$spine < $partitions} {
    set side spine
  } else {
    set side partitions
  }
  # The buffer and its net take different names, since a netlist reader
  # refuses an instance named as a net
  set buffer [clock_buffer clk_${side}_delay_buffer$stages BUFx4 [expr {$stages + 4}]]
  set head [odb::dbNet_create $design_block clk_${side}_delay$stages]
  $head setSigType CLOCK
  set last [dict create gap $gap side $side sinks [set ${side}_sinks] buffer $buffer head $head]
  foreach iterm [set ${side}_sinks] {
    $iterm disconnect
    $iterm connect $head
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $head
  set ${side}_sinks [list [$buffer findITerm A]]
  incr stages
}
if {abs($spine - $partitions) > $step_limit} {
  error [format "the spine and the partitions stay %.1f ps apart" [expr {abs($spine - $partitions)}]]
}
puts [format "clock: %d delay buffers, spine at %.1f ps, partitions at %.1f ps" $stages $spine $partitions]

# Leave hold repair room beyond the resizer's default share of the cells
set cts_repair_options {-max_buffer_percent 60}
