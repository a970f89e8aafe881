# Partition regions: cell density and setup by region
#
# Reads a placed or globally routed fc_partition database (REGION_DB) and
# prints, for the west bank column, the bank channel, the centre bank column,
# the frontier and queue column and the east region, the standard-cell area
# and density and the worst setup slack at SS of the endpoints that lie there,
# with the bank endpoints (g_bank*) apart. Wires are estimated by placement,
# or by the global routes where the database has them.

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow lib setup.tcl]
source [file join $flow_root flow lib openroad.tcl]
source [file join $flow_root flow lib checks.tcl]
set block fc_partition
source [file join $flow_root flow $block setup.tcl]
set_thread_count [expr {[info exists ::env(REGION_THREADS)] ? $::env(REGION_THREADS) : 4}]
load_libraries 0
read_db $::env(REGION_DB)
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0 || [llength [get_cells -quiet clkbuf*]] > 0}]
load_constraints
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement"
}
puts "regions: $::env(REGION_DB), wires from $wires, clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"

# Column edges from the macros
set design_block [ord::get_db_block]
set core [$design_block getCoreArea]
set west_edge [$core xMin]
set east_edge [$core xMax]
set west_banks {}
set centre_banks {}
set small_east ""
foreach inst [$design_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match fakeregfile_128x64* [$master getName]]} {
    if {[$inst getOrient] eq "MY"} {
      lappend west_banks [$box xMax]
    } else {
      lappend centre_banks [$box xMin] [$box xMax]
    }
  } else {
    if {$small_east eq "" || [$box xMax] > $small_east} {
      set small_east [$box xMax]
    }
  }
}
set west_xmax [tcl::mathfunc::max {*}$west_banks]
set centre_xmin [tcl::mathfunc::min {*}$centre_banks]
set centre_xmax [tcl::mathfunc::max {*}$centre_banks]
set regions [list \
  west_banks $west_edge $west_xmax \
  bank_channel $west_xmax $centre_xmin \
  centre_banks $centre_xmin $centre_xmax \
  frontier_queue $centre_xmax $small_east \
  east_region $small_east $east_edge]
set core_height [ord::dbu_to_microns [$core dy]]

# Find the region of a point
proc region_of {x} {
  foreach {name low high} $::regions {
    if {$x >= $low && $x < $high} {
      return $name
    }
  }
  return east_region
}

# Sum the cell area in each region
set area [dict create]
set cells [dict create]
foreach inst [$design_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict incr cells $region
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set area $region [expr {[dict exists $area $region] ? [dict get $area $region] + $cell_area : $cell_area}]
}

# Find the worst setup slack at SS of the endpoints in each region
set worst [dict create]
set failing [dict create]
set bank_worst ""
set bank_failing 0
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 200000 -endpoint_path_count 1 -slack_max 100] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $pin is_port]} {
    set region ports
  } else {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[string match g_bank* [get_full_name [get_cells -of_objects $pin]]]} {
      if {$bank_worst eq "" || $slack < $bank_worst} {
        set bank_worst $slack
      }
      if {$slack < 0} {
        incr bank_failing
      }
    }
  }
  if {![dict exists $worst $region] || $slack < [dict get $worst $region]} {
    dict set worst $region $slack
  }
  if {$slack < 0} {
    dict incr failing $region
  }
}

# Sum the global-route usage and capacity of each region's gcells, layer by
# layer. Usage here counts the tracks that the power grid and the layer
# adjustment hold as well as the wires, so it compares runs, not layers.
set grid [$design_block getGCellGrid]
set usage [dict create]
if {[grt::have_routes] && $grid ne "NULL"} {
  set origins_x [$grid getGridX]
  set origins_y [$grid getGridY]
  set die [$design_block getDieArea]
  set centres {}
  foreach low $origins_x next [concat [lrange $origins_x 1 end] [$die xMax]] {
    lappend centres [region_of [expr {($low + $next) / 2}]]
  }
  foreach layer {M2 M3 M4 M5 M6} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    for {set y 0} {$y < [llength $origins_y]} {incr y} {
      set x 0
      foreach region $centres {
        foreach {key value} [list used [$grid getUsage $tech_layer $x $y] capacity [$grid getCapacity $tech_layer $x $y]] {
          set sum [expr {[dict exists $usage $region $layer $key] ? [dict get $usage $region $layer $key] : 0}]
          dict set usage $region $layer $key [expr {$sum + int($value)}]
        }
        incr x
      }
    }
  }
}

# Print the table
foreach {name low high} $regions {
  set width [ord::dbu_to_microns [expr {$high - $low}]]
  set region_area [expr {$width * $core_height}]
  set cell_area [expr {[dict exists $area $name] ? [dict get $area $name] : 0.0}]
  puts [format "regions: %-14s %7.3f um wide, %6d cells, %7.0f um2 of cells, density %5.1f%%, setup SS worst %s ps, %d failing" \
    $name $width [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0}] $cell_area \
    [expr {100.0 * $cell_area / $region_area}] \
    [expr {[dict exists $worst $name] ? [format %.1f [dict get $worst $name]] : "over 100"}] \
    [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]]
}
puts [format "regions: bank endpoints (g_bank*) setup SS worst %s ps, %d failing; ports worst %s ps" \
  [expr {$bank_worst eq "" ? "over 100" : [format %.1f $bank_worst]}] $bank_failing \
  [expr {[dict exists $worst ports] ? [format %.1f [dict get $worst ports]] : "over 100"}]]
dict for {region layers} $usage {
  set figures {}
  dict for {layer counts} $layers {
    set capacity [dict get $counts capacity]
    lappend figures [format "%s %.1f%%" $layer [expr {$capacity > 0 ? 100.0 * [dict get $counts used] / $capacity : 0.0}]]
  }
  puts [format "regions: %-14s global-route usage %s" $region [join $figures ", "]]
}
