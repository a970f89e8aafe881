# Bump feed points for the top's power sources

set database $::env(BUMP_DATABASE)
set output $::env(BUMP_OUTPUT)
read_db $database
set design_block [ord::get_db_block]
set die [$design_block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_pitch 35.0
set bump_pad 16.0

# Collect each rail's M9 straps, once
proc rail_straps {net_name} {
  if {[info exists ::straps($net_name)]} {
    return $::straps($net_name)
  }
  set straps {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set ::straps($net_name) $straps
  return $straps
}

# Place each rail's bumps on a square grid, the VSS grid offset by half a pitch both ways
proc rail_points {net_name first_x first_y} {
  set half_pad [expr {$::bump_pad / 2}]
  set points {}
  set bumps 0
  for {set y $first_y} {$y <= $::die_height - $half_pad} {set y [expr {$y + $::bump_pitch}]} {
    for {set x $first_x} {$x <= $::die_width - $half_pad} {set x [expr {$x + $::bump_pitch}]} {
      set found 0
      foreach strap [rail_straps $net_name] {
        lassign $strap xl yl xh yh
        set centre [expr {($xl + $xh) / 2}]
        if {abs($centre - $x) > $half_pad} {
          continue
        }
        # Feed each strap under the pad at three heights, since one point a bump overstates the drop.
        foreach dy [list [expr {-$::bump_pad / 3}] 0 [expr {$::bump_pad / 3}]] {
          set point_y [expr {$y + $dy}]
          if {$point_y > $yl && $point_y < $yh} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
            set found 1
          }
        }
      }
      if {!$found} {
        error "$net_name bump at $x $y has no M9 strap under it"
      }
      incr bumps
    }
  }
  puts [format "bumps: %s %d bumps, %d feed points" $net_name $bumps [llength $points]]
  return $points
}
# Centre both grids on the die's north-south centre line. The columns of the
# two rails alternate at half a pitch, and as many are kept as fit with each
# outer pad inside the die, so that the outer columns stay as near the east
# and west edges as the die allows.
set half_pitch [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_width - $bump_pad - $half_pitch) / $bump_pitch + 1e-9)) + 1}]
set centred_x [expr {($die_width - $half_pitch - ($columns - 1) * $bump_pitch) / 2}]

# Count a rail's M9 straps wholly under the pad of each column, and return the fewest
proc straps_under {net_name first_x columns} {
  set fewest ""
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $::bump_pitch}]
    set count 0
    foreach strap [rail_straps $net_name] {
      lassign $strap xl yl xh yh
      if {abs(($xl + $xh) / 2 - $x) + ($xh - $xl) / 2 <= $::bump_pad / 2} {
        incr count
      }
    }
    if {$fewest eq "" || $count < $fewest} {
      set fewest $count
    }
  }
  return $fewest
}

# Move the grids by the least amount that puts two straps of its own rail
# under every pad. Centred exactly, each VSS pad of this die covered only one
# strap, which halves its feed points.
set first_x ""
for {set step 0} {$step <= 400} {incr step} {
  foreach shift [list [expr {$step * 0.01}] [expr {-$step * 0.01}]] {
    set x [expr {$centred_x + $shift}]
    if {$x < $bump_pad / 2 || $x + $half_pitch + ($columns - 1) * $bump_pitch > $die_width - $bump_pad / 2} {
      continue
    }
    if {[straps_under VDD $x $columns] >= 2 && [straps_under VSS [expr {$x + $half_pitch}] $columns] >= 2} {
      set first_x $x
      break
    }
  }
  if {$first_x ne ""} {
    break
  }
}
if {$first_x eq ""} {
  error "bumps: no grid within 4 um of the centre puts two straps under every pad"
}
puts [format "bumps: grids %.3f um off the die's centre line" [expr {$first_x - $centred_x}]]
puts [format "bumps: %d columns a rail from %.3f um, outer columns %.3f um from the west edge and %.3f um from the east edge" \
  $columns $first_x $first_x [expr {$die_width - $first_x - $half_pitch - ($columns - 1) * $bump_pitch}]]
set vdd_points [rail_points VDD $first_x $half_pitch]
set vss_points [rail_points VSS [expr {$first_x + $half_pitch}] $bump_pitch]

# Report each rail's bump farthest from a die corner
foreach net {VDD VSS} x0 [list $first_x [expr {$first_x + $half_pitch}]] y0 [list $half_pitch $bump_pitch] {
  set worst 0.0
  foreach corner [list {0 0} [list $die_width 0] [list 0 $die_height] [list $die_width $die_height]] {
    lassign $corner corner_x corner_y
    set nearest ""
    for {set y $y0} {$y <= $die_height - $bump_pad / 2} {set y [expr {$y + $bump_pitch}]} {
      for {set x $x0} {$x <= $die_width - $bump_pad / 2} {set x [expr {$x + $bump_pitch}]} {
        set distance [expr {hypot($x - $corner_x, $y - $corner_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  puts [format "bumps: %s worst die corner %.1f um from its nearest bump" $net $worst]
}

# Write the configuration's power sources
set handle [open $output w]
puts $handle "# Generated by flow/tomah_fc/bump_sources.tcl from the built top's floorplan (make signoff, make tomah_fc-bumps); do not edit."
puts $handle "# Bumps every [format %g $bump_pitch] um on each rail, [format %g $bump_pad] um pads, M9 feed points."
puts $handle "\[power\]"
foreach net {VDD VSS} points [list $vdd_points $vss_points] {
  puts $handle "sources.$net = \["
  puts $handle "  [join $points ",\n  "]"
  puts $handle "\]"
}
close $handle
