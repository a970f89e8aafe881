# Floorplan and scan targets of one level

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set flow_root [file normalize [file join [file dirname [info script]] ..]]

# Specification's targets
set max_utilization 54.0
set min_routed_utilization 53.0
set max_channel 12.0
set max_chain 700
set partition_top_layer M6
set top_top_layer M7
set monitor_size 30.0
set spine_orientations {u_partition0 R0 u_partition1 MX u_partition2 MY u_partition3 R180}
set macro_orientations {R0 MY}

set level_name $level
proc item {name passed detail} {
  puts "item: $::level_name:$name [expr {$passed ? "PASS" : "FAIL"}] $detail"
}

# Read the flow's settings
source [file join $flow_root flow lib setup.tcl]

# Read one setting of a level in an interpreter of its own, since the setup files share names
proc block_setting {block name} {
  set interp [interp create]
  $interp eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
  $interp eval [list source [file join $::flow_root flow lib setup.tcl]]
  $interp eval [list source [file join $::flow_root flow $block setup.tcl]]
  # The placement settings go on to commands of the placer, which this
  # interpreter lacks, so only the settings set before them are read.
  catch {$interp eval [list source [file join $::flow_root flow $block place.tcl]]}
  set value [$interp eval [list set ::$name]]
  interp delete $interp
  return $value
}

# Read the database: an .odb, or a DEF with the LEF files it needs
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef [concat $macro_lefs [file join $flow_root views die_monitor.lef] [split $::env(CHECK_LEFS)]] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
  read_def $database
} else {
  read_db $database
}
set design_block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "check: $level from $database"

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc top_of_range {range} {
  return [lindex [split $range -] end]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Trace each chain from its scan_in port through buffers and inverters
proc next_scan_pins {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    # Count only scan ports and block scan inputs, since a flop's functional
    # loads may include an output port or a pin of a block
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match {scan_in*} $pin]} {
          lappend found [list block [$inst getName]/$pin]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_chain {port} {
  set net [[$::design_block findBTerm $port] getNet]
  set length 0
  while {$length <= 100000} {
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      return [list broken $length "[llength $next] successors after $length flops"]
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      return [list ends $length $target]
    }
    if {$kind eq "block"} {
      return [list block $length $target]
    }
    incr length
    set net ""
    foreach output [$target getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return [list broken $length "flop [$target getName] drives nothing"]
    }
  }
  return [list broken $length "no end"]
}

proc check_chains {} {
  set scan_flops 0
  foreach inst [$::design_block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set ports {}
  foreach bterm [$::design_block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  set ports [lsort -dictionary $ports]
  if {$scan_flops == 0 || [llength $ports] == 0} {
    item scan_chains 0 "chains are absent: $scan_flops scan flops, [llength $ports] scan_in ports"
    return
  }
  set longest 0
  set traced 0
  set problems {}
  foreach port $ports {
    lassign [trace_chain $port] status length detail
    puts [format "check: chain %s %s, %d flops%s" $port $status $length [expr {$detail ne "" ? ", $detail" : ""}]]
    if {$status eq "broken"} {
      lappend problems "$port $detail"
      continue
    }
    if {$status eq "block" && $length == 0} {
      continue
    }
    incr traced
    set longest [expr {max($longest, $length)}]
  }
  set passed [expr {[llength $problems] == 0 && $traced > 0 && $longest <= $::max_chain}]
  item scan_chains $passed "$traced chains, longest $longest flops (at most $::max_chain), $scan_flops scan flops[expr {[llength $problems] ? ", broken: [join $problems {; }]" : ""}]"
}

# Check the signal wires and pins against the level's top layer
# Count a routed wire's segments up to a routing level that overlap a box
proc wire_segments_inside {wire box top_level} {
  set count 0
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $layer ne "" && [$layer getRoutingLevel] <= $top_level} {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {min($x0, $x1) < [$box xMax] && max($x0, $x1) > [$box xMin]
            && min($y0, $y1) < [$box yMax] && max($y0, $y1) > [$box yMin]} {
          incr count
        }
      }
      set previous $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $count
}

proc check_layers {block top_layer} {
  if {[catch {
    set range [block_setting $block signal_layers]
    set clock_range [block_setting $block clock_layers]
  } message]} {
    item routing_layers 0 "can't read the layer settings of $block: $message"
    return
  }
  set limit [layer_number $top_layer]
  set highest_setting [expr {max([layer_number [top_of_range $range]], [layer_number [top_of_range $clock_range]])}]
  set highest_wire 0
  foreach net [$::design_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # Walk the wire's paths, whose layer the decoder gives
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $paths} {
        set highest_wire [expr {max($highest_wire, [[$decoder getLayer] getRoutingLevel])}]
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  set highest_pin 0
  foreach bterm [$::design_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set highest_pin [expr {max($highest_pin, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set passed [expr {$highest_setting <= $limit && $highest_wire <= $limit && $highest_pin <= $limit}]
  set wires [expr {$highest_wire ? "wires up to M$highest_wire" : "no signal wires yet"}]
  item routing_layers $passed "flow settings $range and clocks $clock_range, signal pins up to M$highest_pin, $wires (at most $top_layer)"
}

# Top level
proc check_top {} {
  set die [$::design_block getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set aspect [expr {$die_width / $die_height}]
  item die_aspect [expr {$aspect > 0.9 && $aspect < 1.1}] [format "%.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]

  # Partitions and their orientations
  set partitions [dict create]
  set monitor ""
  foreach inst [$::design_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fc_partition"} {
      dict set partitions [$inst getName] $inst
    } elseif {$master eq "die_monitor"} {
      set monitor $inst
    }
  }
  set wrong {}
  dict for {name orientation} $::spine_orientations {
    if {![dict exists $partitions $name]} {
      lappend wrong "$name missing"
    } elseif {[[dict get $partitions $name] getOrient] ne $orientation} {
      lappend wrong "$name [[dict get $partitions $name] getOrient] (not $orientation)"
    }
  }
  item partition_orientations [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "R0, MX, MY, R180 as planned"}]
  if {[dict size $partitions] != 4} {
    return
  }

  # Plain channels between the partitions of each side
  set widths {}
  foreach {north south} {u_partition0 u_partition1 u_partition2 u_partition3} {
    set upper [[dict get $partitions $north] getBBox]
    set lower [[dict get $partitions $south] getBBox]
    lappend widths [microns [expr {[$upper yMin] - [$lower yMax]}]]
  }
  set channel_ok [expr {[tcl::mathfunc::max {*}$widths] <= $::max_channel && [tcl::mathfunc::min {*}$widths] >= 0}]
  item channels $channel_ok [format "west %.3f um, east %.3f um (at most %.1f)" {*}$widths $::max_channel]

  # Spine between the partition columns
  set spine_west [[dict get $partitions u_partition0] getBBox]
  set spine_east [[dict get $partitions u_partition2] getBBox]
  set spine_xl [$spine_west xMax]
  set spine_xh [$spine_east xMin]

  # Partition pin bands face the spine
  set away 0
  set total 0
  dict for {name inst} $partitions {
    set box [$inst getBBox]
    set spine_edge [expr {[$box xMax] == $spine_xl ? [$box xMax] : [$box xMin]}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr total
      set pin_box [$iterm getBBox]
      if {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $spine_edge) > [ord::microns_to_dbu 1.0]} {
        incr away
      }
    }
  }
  item partition_pins [expr {$away == 0 && $total > 0}] "$away of $total partition pins lie off the spine-facing edge"

  # Keep-out: size, place, blockage, obstructions and nothing inside
  if {$monitor eq ""} {
    item keepout 0 "no die_monitor instance"
  } else {
    set box [$monitor getBBox]
    set problems {}
    set width [microns [$box getDX]]
    set height [microns [$box getDY]]
    if {abs($width - $::monitor_size) > 0.01 || abs($height - $::monitor_size) > 0.01} {
      lappend problems [format "size %.2f x %.2f um" $width $height]
    }
    set offset_x [microns [expr {([$box xMin] + [$box xMax] - $spine_xl - $spine_xh) / 2}]]
    if {abs($offset_x) > 1.0} {
      lappend problems [format "%.2f um off the spine's centre" $offset_x]
    }
    set below [microns [expr {([$die yMin] + [$die yMax]) / 2 - [$box yMax]}]]
    if {$below < 0 || $below > 10.0} {
      lappend problems [format "top edge %.2f um below the centre line (0 to 10)" $below]
    }
    if {[$monitor getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "monitor is [$monitor getPlacementStatus]"
    }
    set blocked 0
    foreach blockage [$::design_block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend problems "no placement blockage over it"
    }
    set layers {}
    foreach obstruction [$::design_block getObstructions] {
      set area [$obstruction getBBox]
      if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
        lappend layers [[$area getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $layers} {
        lappend problems "no $layer obstruction"
      }
    }
    set intruders 0
    foreach inst [$::design_block getInsts] {
      if {$inst ne $monitor && [$inst isPlaced] && [overlap [$inst getBBox] $box]} {
        incr intruders
      }
    }
    if {$intruders} {
      lappend problems "$intruders instances inside"
    }
    set wires 0
    foreach net [$::design_block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] <= 7 && [overlap $shape $box]} {
            incr wires
          }
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        incr wires [wire_segments_inside $wire $box 7]
      }
    }
    if {$wires} {
      lappend problems "$wires wires on M1 to M7 inside"
    }
    item keepout [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems ", "] : [format "30 x 30 um at %.3f %.3f, blocked, clear on M1 to M7" [microns [$box xMin]] [microns [$box yMin]]]}]
  }

  # Port sides, layers and spacing
  set wrong {}
  set count [dict create north 0 south 0]
  set positions [dict create]
  foreach bterm [$::design_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side [expr {[string match edge_* $name] || $name eq "clk" ? "north" : "south"}]
    set placed 0
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set placed 1
        set layer [[$pin_box getTechLayer] getName]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set at_edge [expr {$side eq "north" ? [$pin_box yMax] == [$die yMax] : [$pin_box yMin] == [$die yMin]}]
        if {!$at_edge || $x < $spine_xl || $x > $spine_xh || $layer ni {M5 M7}} {
          lappend wrong "$name ($layer at [format %.3f [microns $x]])"
        }
        dict lappend positions $side,$layer $x
      }
    }
    if {!$placed} {
      lappend wrong "$name unplaced"
    }
    dict incr count $side
  }
  item port_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? "[llength $wrong] ports off their side: [join [lrange $wrong 0 4] {, }]" : "[dict get $count north] north, [dict get $count south] south, all within the spine on M5 and M7"}]

  set tight {}
  dict for {key xs} $positions {
    lassign [split $key ,] side layer
    set pitch [[$::tech findLayer $layer] getPitch]
    set xs [lsort -integer $xs]
    set gap [expr {2 * $pitch}]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set gap [expr {min($gap, [lindex $xs $i] - [lindex $xs [expr {$i - 1}]])}]
    }
    if {$gap < $pitch} {
      lappend tight [format "%s %s %.3f um" $side $layer [microns $gap]]
    }
  }
  set north_width [microns [expr {$spine_xh - $spine_xl}]]
  item port_pitch [expr {[llength $tight] == 0}] [expr {[llength $tight] ? "pins closer than a track: [join $tight {, }]" : [format "every pin a track or more from its neighbour, %.1f north pins a micron of spine" [expr {[dict get $count north] / $north_width}]]}]

  check_layers tomah_fc $::top_top_layer
  check_chains
}

# Partition level
proc check_partition {} {
  set core [$::design_block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set area 0.0
  set placed 0
  foreach inst [$::design_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    if {[$inst isPlaced]} {
      incr placed
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / $core_area}]
  set standard [expr {$placed > 11}]
  # Hold the routed partition to the floor as well, so that its outline is not larger than it needs to be
  set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
  if {$routed} {
    set passed [expr {$utilization <= $::max_utilization && $utilization >= $::min_routed_utilization && $standard}]
    set bound [format "routed, %.0f%% to %.0f%%" $::min_routed_utilization $::max_utilization]
  } else {
    set passed [expr {$utilization <= $::max_utilization && $standard}]
    set bound [format "at most %.0f%%" $::max_utilization]
  }
  item utilization $passed [format "%.1f%% of %.0f um2 (%s)%s" $utilization $core_area $bound [expr {$standard ? "" : ", cells not placed"}]]

  set wrong {}
  set macros 0
  foreach inst [$::design_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
      if {[$inst getOrient] ni $::macro_orientations} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
  item macro_orientations [expr {[llength $wrong] == 0 && $macros == 11}] [expr {[llength $wrong] ? [join $wrong ", "] : "$macros macros in R0 or MY"}]

  set die [$::design_block getDieArea]
  set away 0
  set total 0
  foreach bterm [$::design_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr total
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] != [$die xMax]} {
          incr away
        }
      }
    }
  }
  item pin_side [expr {$away == 0 && $total > 0}] "$away of $total pins off the east edge, which faces the spine in R0"

  check_layers fc_partition $::partition_top_layer
  check_chains
}

if {$level eq "top"} {
  check_top
} else {
  check_partition
}
