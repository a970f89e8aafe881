# Spine routing usage

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [pwd]
set level_dir [file join [setting FLOW_BUILD build] tomah_fc]
set picture [setting SPINE_USAGE_PICTURE ""]
set_thread_count [setting SPINE_USAGE_THREADS 3]

# Read the routing settings of the flow
proc flow_setting {file name} {
  set handle [open [file join $::root $file]]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set $name (\\S+)" $text -> value]} {
    error "spine_usage: $file sets no $name"
  }
  return $value
}
set route_adjustment [flow_setting flow/tomah_fc/route.tcl route_adjustment]
set signal_layers [flow_setting flow/tomah_fc/place.tcl signal_layers]
set clock_layers [flow_setting flow/tomah_fc/place.tcl clock_layers]
if {![regexp {^M(\d)-M(\d)$} $signal_layers -> lowest highest]} {
  error "spine_usage: signal layers $signal_layers are not a range"
}
set layers {}
for {set index $lowest} {$index <= $highest} {incr index} {
  lappend layers M$index
}
puts "spine_usage: layers $signal_layers, clock $clock_layers, adjustment $route_adjustment"

# Load the global routes of the top
read_db [file join $level_dir groute.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

# Find the spine and the keep-out from the partitions and the die monitor
set die [$block getDieArea]
set die_top [$die yMax]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_west [$die xMin]
set spine_east [$die xMax]
set monitor ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fc_partition"} {
    if {[$box xMax] < $centre_x} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
  } elseif {$master eq "die_monitor"} {
    set monitor $inst
  }
}
if {$monitor eq ""} {
  error "spine_usage: no die_monitor instance"
}
set keepout [$monitor getBBox]
set keepout_west [$keepout xMin]
set keepout_east [$keepout xMax]
set keepout_south [$keepout yMin]
set keepout_north [$keepout yMax]
set regions [dict create \
  spine [list $spine_west 0 $spine_east $die_top] \
  west_channel [list $spine_west $keepout_south $keepout_west $keepout_north] \
  east_channel [list $keepout_east $keepout_south $spine_east $keepout_north] \
  north [list $spine_west $keepout_north $spine_east $die_top] \
  south [list $spine_west 0 $spine_east $keepout_south]]
set channels {west_channel east_channel}
puts [format "spine_usage: spine x %.3f to %.3f, keep-out x %.3f to %.3f, y %.3f to %.3f" \
  [um $spine_west] [um $spine_east] [um $keepout_west] [um $keepout_east] [um $keepout_south] [um $keepout_north]]
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  puts [format "spine_usage: region %s %.3f x %.3f um" $name [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
}

# Index the gcells by their centres
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "spine_usage: groute.odb holds no gcell grid"
}
proc gcell_centres {origins high} {
  set centres {}
  foreach low $origins next [concat [lrange $origins 1 end] $high] {
    lappend centres [expr {($low + $next) / 2}]
  }
  return $centres
}
set column_centres [gcell_centres [$grid getGridX] [$die xMax]]
set row_centres [gcell_centres [$grid getGridY] $die_top]
set gcell_width [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
proc indices_within {centres low high} {
  set result {}
  set index 0
  foreach centre $centres {
    if {$centre >= $low && $centre < $high} {
      lappend result $index
    }
    incr index
  }
  return $result
}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  dict set region_columns $name [indices_within $column_centres $x0 $x1]
  dict set region_rows $name [indices_within $row_centres $y0 $y1]
}
set spine_columns [dict get $region_columns spine]
puts "spine_usage: gcell [um $gcell_width] um, [llength $column_centres] x [llength $row_centres], spine columns [lindex $spine_columns 0] to [lindex $spine_columns end]"

# Copy the capacity and usage of every layer, and total them over the die
proc read_grid {name} {
  upvar #0 $name usage
  set grid [$::block getGCellGrid]
  set total_capacity 0
  set total_usage 0
  set columns [llength $::column_centres]
  set rows [llength $::row_centres]
  foreach layer $::layers {
    set tech_layer [$::tech findLayer $layer]
    for {set y 0} {$y < $rows} {incr y} {
      for {set x 0} {$x < $columns} {incr x} {
        set capacity [expr {int([$grid getCapacity $tech_layer $x $y])}]
        set used [expr {int([$grid getUsage $tech_layer $x $y])}]
        incr total_capacity $capacity
        incr total_usage $used
        if {$x >= [lindex $::spine_columns 0] && $x <= [lindex $::spine_columns end]} {
          set usage($layer,$x,$y) $used
          set ::capacity($layer,$x,$y) $capacity
        }
      }
    }
  }
  puts "spine_usage: read $name, capacity $total_capacity, usage $total_usage"
  return [list $total_capacity $total_usage]
}
lassign [read_grid routed_usage] die_capacity die_routed_usage

# Find the direction of each layer
set vertical_layers {}
set horizontal_layers {}
foreach layer $layers {
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    lappend vertical_layers $layer
  } else {
    lappend horizontal_layers $layer
  }
}

# Sum the cell area, without taps and end caps, and the row area of each region
proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
dict for {name box} $regions {
  dict set cell_area $name 0.0
  dict set row_area $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name region} $regions {
    if {[inside $region $x $y]} {
      dict set cell_area $name [expr {[dict get $cell_area $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      dict set row_area $name [expr {[dict get $row_area $name] + [um $width] * [um $height]}]
    }
  }
}

# Walk a net through buffers to the pins and ports that it joins
proc net_endpoints {net} {
  set seen [dict create [$net getName] 1]
  set pending [list $net]
  set result {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend result [list port:[$bterm getName] [$bterm getName] [expr {[$bterm getIoType] eq "INPUT"}]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          if {![dict exists $seen [$other_net getName]]} {
            dict set seen [$other_net getName] 1
            lappend pending $other_net
          }
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      lappend result [list [$inst getName]/$pin $pin [$iterm isOutputSignal]]
    }
  }
  return $result
}

# Name the bus of a net from what it joins: clock, scan, then the first
# group whose pattern matches, looking through the logic for unnamed gates
set bus_patterns {
  MBIST {mbist|fail_south|fail_north}
  "queue links" {queue}
  "crossbar lanes" {lane|crossbar|edge_update|g_edge|credit}
  "AHB and maintenance" {ahb|maint|u_regs|u_sequencer|u_acknowledge|hresetn}
  "reset and test mode" {reset|rst_n|test_mode}
  "status" {idle|iteration|write_done|scan_busy|inflight|written}
}
proc match_bus {texts} {
  foreach {group pattern} $::bus_patterns {
    if {[regexp $pattern [join $texts " "]]} {
      return $group
    }
  }
  return ""
}
proc bus_group {net} {
  if {[$net getSigType] eq "CLOCK" || [regexp {^(clk|clknet|hclk)} [$net getName]]} {
    return clock
  }
  set endpoints [net_endpoints $net]
  set scan_only 1
  set loads 0
  set texts {}
  foreach endpoint $endpoints {
    lassign $endpoint text pin driver
    if {!$driver && $pin in {CLK clk}} {
      return clock
    }
    set scan_pin [expr {$pin in {SI SE} || [regexp {^scan_(in|out|en)(\[|$)} $pin]}]
    if {!$driver} {
      incr loads
      if {!$scan_pin} {
        set scan_only 0
      }
    }
    if {!$scan_pin} {
      lappend texts $text
    }
  }
  if {$scan_only && $loads > 0} {
    return scan
  }

  # Look one and two gates further for an unnamed net
  set nets [list $net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set group [match_bus $texts]
    if {$group ne ""} {
      return $group
    }
    set next_nets {}
    foreach current $nets {
      foreach endpoint [net_endpoints $current] {
        lassign $endpoint text pin
        if {[string match port:* $text]} {
          continue
        }
        regexp {^(.*)/[^/]*$} $text -> inst_name
        set inst [$::block_of_classification findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
            lappend next_nets [$other getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next_nets]
    set texts {}
    foreach current $nets {
      foreach endpoint [net_endpoints $current] {
        lappend texts [lindex $endpoint 0]
      }
    }
  }
  return other
}

# Find the nets whose global routes pass the keep-out's height in each channel
set block_of_classification $block
proc record_span {spans key low high} {
  upvar $spans span
  if {[info exists span($key)]} {
    lassign $span($key) old_low old_high
    set low [expr {min($low, $old_low)}]
    set high [expr {max($high, $old_high)}]
  }
  set span($key) [list $low $high]
}
proc channel_of {x} {
  foreach name $::channels {
    lassign [dict get $::regions $name] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1} {
      return $name
    }
  }
  if {$x < $::spine_west || $x >= $::spine_east} {
    return over_partitions
  }
  return ""
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $vertical_layers} {
      continue
    }
    set box [$guide getBox]
    set channel [channel_of [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$channel ne ""} {
      record_span guide_span [list $channel [$net getName]] [$box yMin] [$box yMax]
    }
  }
}
proc through_nets {spans_name} {
  upvar #0 $spans_name spans
  set result [dict create]
  foreach key [array names spans] {
    lassign $key channel name
    lassign $spans($key) low high
    if {$low <= $::keepout_south && $high >= $::keepout_north} {
      dict lappend result $channel $name
    }
  }
  return $result
}
set net_list [setting SPINE_USAGE_NETS ""]
if {$net_list ne ""} {
  set net_handle [open $net_list w]
}
set guide_through [through_nets guide_span]
set guide_groups [dict create]
dict for {channel names} $guide_through {
  foreach name $names {
    set group [bus_group [$block findNet $name]]
    dict incr guide_groups [list $channel $group]
    if {$net_list ne ""} {
      puts $net_handle [list global $channel $group $name]
    }
  }
  puts "spine_usage: global routes of [llength $names] nets pass the keep-out in $channel"
}

# Read the routed wires in each channel
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db [file join $level_dir route.odb]
set routed_block [[$routed_db getChip] getBlock]
set block_of_classification $routed_block
set path_iterator [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set cut_step [ord::microns_to_dbu 0.5]
foreach net [$routed_block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set box [$shape getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set channel [channel_of $x]
      if {$channel eq ""} {
        continue
      }
      set low 0
      set high 0
      if {$layer in $vertical_layers} {
        record_span routed_span [list $channel [$net getName]] [$box yMin] [$box yMax]
        set low [expr {max([$box yMin], $keepout_south)}]
        set high [expr {min([$box yMax], $keepout_north)}]
        for {set cut [expr {$keepout_south + $cut_step}]} {$cut < $keepout_north} {incr cut $cut_step} {
          if {[$box yMin] < $cut && [$box yMax] > $cut} {
            if {![info exists routed_cut($channel,$layer,$cut)]} {
              set routed_cut($channel,$layer,$cut) 0
            }
            incr routed_cut($channel,$layer,$cut)
          }
        }
      } elseif {$channel ne "over_partitions"} {
        set low [expr {max([$box xMin], [lindex [dict get $regions $channel] 0])}]
        set high [expr {min([$box xMax], [lindex [dict get $regions $channel] 2])}]
        if {[$box yMin] < $keepout_south || [$box yMax] > $keepout_north} {
          set high $low
        }
      }
      if {$high > $low && $channel ne "over_partitions"} {
        if {![info exists routed_length($channel,$layer)]} {
          set routed_length($channel,$layer) 0
        }
        incr routed_length($channel,$layer) [expr {$high - $low}]
        set routed_net($channel,[$net getName]) 1
      }
    }
  }
}
set routed_through [through_nets routed_span]
set routed_groups [dict create]
dict for {channel names} $routed_through {
  foreach name $names {
    set group [bus_group [$routed_block findNet $name]]
    dict incr routed_groups [list $channel $group]
    if {$net_list ne ""} {
      puts $net_handle [list routed $channel $group $name]
    }
  }
  puts "spine_usage: routed wires of [llength $names] nets pass the keep-out in $channel"
}

if {$net_list ne ""} {
  close $net_handle
}

# Measure what the grid and the adjustment leave, by routing the same die
# again without its signal nets. This copy of the database is never written.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
set_global_routing_layer_adjustment $signal_layers 0
global_route -allow_congestion
lassign [read_grid grid_usage] grid_capacity die_grid_usage
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion
lassign [read_grid reserved_usage] reserved_capacity die_reserved_usage

# Check the demand against the stage's own total. The resource differs, because
# the gcell grid also holds the border gcells, which have no edge beyond them.
set die_resource [expr {$die_capacity - $die_reserved_usage}]
set die_demand [expr {$die_routed_usage - $die_reserved_usage}]
set logged ""
set handle [open [file join $level_dir logs groute.log]]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^groute: Total\s+(\d+)\s+(\d+)} $line -> resource demand]} {
    set logged [list $resource $demand]
  }
}
close $handle
if {$logged eq ""} {
  error "spine_usage: groute.log holds no total"
}
lassign $logged logged_resource logged_demand
puts "spine_usage: die resource $die_resource, demand $die_demand; stage log $logged_resource, $logged_demand"
if {abs($die_demand - $logged_demand) > 0.01 * $logged_demand} {
  error "spine_usage: the demand read from the gcells differs from the stage log by more than 1%"
}

# Tabulate each region: usage of what the grid and the adjustment leave,
# and the gcell at the 99th percentile
puts "\nregion usage, percent of the tracks left after the power grid and the adjustment (99th percentile gcell)"
puts [format "%-14s %s" region [join [lmap layer $layers {format %-12s $layer}] ""]]
dict for {name box} $regions {
  set line [format "%-14s" $name]
  foreach layer $layers {
    set left 0
    set demand 0
    set ratios {}
    foreach y [dict get $region_rows $name] {
      foreach x [dict get $region_columns $name] {
        set free [expr {$capacity($layer,$x,$y) - $reserved_usage($layer,$x,$y)}]
        set used [expr {$routed_usage($layer,$x,$y) - $reserved_usage($layer,$x,$y)}]
        incr left $free
        incr demand $used
        if {$free > 0} {
          lappend ratios [expr {100.0 * $used / $free}]
        }
      }
    }
    set ratios [lsort -real $ratios]
    set percentile [lindex $ratios [expr {int(0.99 * ([llength $ratios] - 1))}]]
    append line [format "%-12s" [format "%.1f (%.0f)" [expr {100.0 * $demand / max($left, 1)}] $percentile]]
  }
  puts $line
}

# Count the gcells where the empty route reserves more than the routed one
foreach layer $layers {
  set count 0
  set sum 0
  foreach y [dict get $region_rows spine] {
    foreach x [dict get $region_columns spine] {
      set excess [expr {$reserved_usage($layer,$x,$y) - $routed_usage($layer,$x,$y)}]
      if {$excess > 0} {
        incr count
        incr sum $excess
      }
    }
  }
  puts "spine_usage: $layer, $count spine gcells read $sum tracks more reserved without the nets"
}

# Sum the vertical tracks across a region at each of its rows, and size its
# width from the fullest row at the tracks per micron of the inner columns
proc cut_table {name} {
  upvar #0 capacity capacity grid_usage grid_usage reserved_usage reserved_usage routed_usage routed_usage routed_cut routed_cut
  lassign [dict get $::regions $name] x0 y0 x1 y1
  set columns [dict get $::region_columns $name]
  set inner [lrange $columns 1 end-1]
  set rows [dict get $::region_rows $name]
  set width [um [expr {$x1 - $x0}]]
  set total_rate 0.0
  set total_loss 0.0
  foreach y $rows {
    set row_demand($y) 0
  }
  foreach layer $::vertical_layers {
    set raw 0
    set grid_taken 0
    set reserve 0
    set left 0
    set inner_left 0
    set peak 0
    set peak_row [lindex $rows 0]
    set demand_sum 0
    foreach y $rows {
      set demand 0
      foreach x $columns {
        incr raw $capacity($layer,$x,$y)
        incr grid_taken $grid_usage($layer,$x,$y)
        incr reserve [expr {$reserved_usage($layer,$x,$y) - $grid_usage($layer,$x,$y)}]
        incr left [expr {$capacity($layer,$x,$y) - $reserved_usage($layer,$x,$y)}]
        incr demand [expr {$routed_usage($layer,$x,$y) - $reserved_usage($layer,$x,$y)}]
        if {$x in $inner} {
          incr inner_left [expr {$capacity($layer,$x,$y) - $reserved_usage($layer,$x,$y)}]
        }
      }
      if {$demand > $peak} {
        set peak $demand
        set peak_row $y
      }
      incr demand_sum $demand
      incr row_demand($y) $demand
    }
    set count [llength $rows]
    set rate [expr {double($inner_left) / $count / ([llength $inner] * [um $::gcell_width])}]
    set loss [expr {$rate * $width - double($left) / $count}]
    set routed_peak -
    if {$name in $::channels} {
      set routed_peak 0
      foreach key [array names routed_cut $name,$layer,*] {
        set routed_peak [expr {max($routed_peak, $routed_cut($key))}]
      }
    }
    puts [format "%-14s %-8s %6.0f %6.0f %8.0f %6.0f %8d %8.1f %8.1f %8s %8.2f %10.2f" $name $layer \
      [expr {double($raw) / $count}] [expr {double($grid_taken) / $count}] [expr {double($reserve) / $count}] \
      [expr {double($left) / $count}] $peak [um [lindex $::row_centres $peak_row]] [expr {double($demand_sum) / $count}] $routed_peak $rate \
      [expr {($peak + $loss) / $rate}]]
    set total_rate [expr {$total_rate + $rate}]
    set total_loss [expr {$total_loss + $loss}]
  }
  set total_peak 0
  set peak_row [lindex $rows 0]
  foreach y $rows {
    if {$row_demand($y) > $total_peak} {
      set total_peak $row_demand($y)
      set peak_row $y
    }
  }
  puts [format "%-14s %-8s %6s %6s %8s %6s %8d %8.1f %8s %8s %8.2f %10.2f" $name vertical "" "" "" "" $total_peak \
    [um [lindex $::row_centres $peak_row]] "" "" $total_rate [expr {($total_peak + $total_loss) / $total_rate}]]
}
puts "\nvertical tracks across each region (mean over its rows, demand at the fullest row)"
puts [format "%-14s %-8s %6s %6s %8s %6s %8s %8s %8s %8s %8s %10s" region layer raw grid reserve left demand "at y" mean routed "per um" "width um"]
foreach name [concat $channels north south] {
  cut_table $name
}

# List the buses that pass the keep-out
puts "\nnets that pass the keep-out's height, by bus (global routes / routed wires)"
set groups [lsort -unique [concat [lmap key [dict keys $guide_groups] {lindex $key 1}] [lmap key [dict keys $routed_groups] {lindex $key 1}]]]
set places [concat $channels over_partitions]
puts [format "%-22s %s" bus [join [lmap place $places {format %-20s $place}] ""]]
foreach group [concat $groups total] {
  set line [format "%-22s" $group]
  foreach place $places {
    set counts {}
    foreach source {guide_groups routed_groups} through {guide_through routed_through} {
      if {$group eq "total"} {
        set names {}
        if {[dict exists [set $through] $place]} {
          set names [dict get [set $through] $place]
        }
        lappend counts [llength $names]
      } elseif {[dict exists [set $source] [list $place $group]]} {
        lappend counts [dict get [set $source] [list $place $group]]
      } else {
        lappend counts 0
      }
    }
    append line [format "%-20s" [join $counts " / "]]
  }
  puts $line
}

# Give the routed length and the cells in each channel
puts "\nrouted wire length at the keep-out's height (um), nets, cells"
foreach name $channels {
  set line [format "%-14s" $name]
  set total 0.0
  foreach layer $layers {
    set length 0.0
    if {[info exists routed_length($name,$layer)]} {
      set length [um $routed_length($name,$layer)]
    }
    set total [expr {$total + $length}]
    append line [format " %s %.0f" $layer $length]
  }
  set nets [llength [array names routed_net $name,*]]
  puts [format "%s total %.0f, %d nets, cells %.1f um2 on %.1f um2 of rows" $line $total $nets \
    [dict get $cell_area $name] [dict get $row_area $name]]
}
dict for {name box} $regions {
  puts [format "cells %-14s %.1f um2 on %.1f um2 of rows" $name [dict get $cell_area $name] [dict get $row_area $name]]
}

# Draw the spine, vertical layers left and horizontal right, from cyan
# (empty) through yellow to red (full), blocked gcells grey
proc colour {used free} {
  if {$free <= 0} {
    return [binary format ccc 150 150 150]
  }
  set ratio [expr {min(1.0, double($used) / $free)}]
  set red [expr {int(255 * min(1.0, 2 * $ratio))}]
  set green [expr {int(255 * min(1.0, 2 - 2 * $ratio))}]
  set blue [expr {int(255 * max(0.0, 1 - 2 * $ratio))}]
  return [binary format ccc $red $green $blue]
}
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
if {$picture ne ""} {
  set scale 2
  set gap [binary format ccc 255 255 255]
  set lines {}
  for {set y [expr {[llength $row_centres] - 1}]} {$y >= 0} {incr y -1} {
    set line ""
    foreach panel [list $vertical_layers $horizontal_layers] {
      foreach x $spine_columns {
        set used 0
        set free 0
        foreach layer $panel {
          incr used [expr {$routed_usage($layer,$x,$y) - $reserved_usage($layer,$x,$y)}]
          incr free [expr {$capacity($layer,$x,$y) - $reserved_usage($layer,$x,$y)}]
        }
        append line [string repeat [colour $used $free] $scale]
      }
      append line [string repeat $gap [expr {4 * $scale}]]
    }
    for {set copy 0} {$copy < $scale} {incr copy} {
      lappend lines $line
    }
  }
  set width [expr {[string length [lindex $lines 0]] / 3}]
  set raw ""
  foreach line $lines {
    append raw \x00 $line
  }
  set png [binary format c8 {137 80 78 71 13 10 26 10}]
  append png [png_chunk IHDR [binary format IIccccc $width [llength $lines] 8 2 0 0 0]]
  append png [png_chunk IDAT [zlib compress $raw 9]]
  append png [png_chunk IEND ""]
  set handle [open $picture wb]
  puts -nonewline $handle $png
  close $handle
  puts "\nspine_usage: picture $picture, $width x [llength $lines]"
}
