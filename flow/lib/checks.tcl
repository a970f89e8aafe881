# Stage checks

# Stop the stage with one line that names the failed check
proc check_failed {check message} {
  puts "check: $check FAILED: $message"
  error "check $check failed: $message"
}

# Read one constraint file and stop on any warning or error that it raises.
# An object that a constraint names and that does not exist is only a warning
# in OpenSTA, and the constraint then silently covers nothing.
proc read_constraints {file} {
  if {![file exists $file]} {
    check_failed constraints "missing file $file"
  }
  set status [catch {tee -variable sdc_log -quiet [list read_sdc $file]} message]
  set problems {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line] || [string match -nocase "*not found*" $line]} {
      lappend problems $line
    }
  }
  if {$status} {
    lappend problems $message
  }
  foreach line $problems {
    puts "check: constraints: $line"
  }
  if {[llength $problems] > 0} {
    check_failed constraints "[llength $problems] warnings or errors while reading [file tail $file]"
  }
  puts "check: constraints [file tail $file] read without warnings"
}

# Count endpoints that no constraint reaches: register checks that check_setup
# finds without a clock, and register data pins and outputs that have an
# arrival but no required time
proc check_constrained_endpoints {} {
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
  set endpoints {}
  set listing 0
  foreach line [split $setup_log "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend endpoints $name
    } elseif {$listing} {
      set listing 0
    }
  }
  if {[llength $endpoints] == 0 && [regexp -nocase {unconstrained} $setup_log]} {
    puts $setup_log
    check_failed endpoints "check_setup reports unconstrained endpoints in a form this check cannot count"
  }

  # Compare the unconstrained path group with the real endpoints
  set candidates [dict create]
  foreach pin [all_registers -data_pins] {
    dict set candidates [get_full_name $pin] 1
  }
  foreach port [all_outputs] {
    dict set candidates [get_full_name $port] 1
  }
  tee -variable group_log -quiet {report_checks -unconstrained -path_group unconstrained -group_path_count 1000000 -format end}
  foreach line [split $group_log "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+INF\s} $line -> name] && [dict exists $candidates $name]} {
      lappend endpoints $name
    }
  }
  set endpoints [lsort -unique $endpoints]
  foreach name [lrange $endpoints 0 19] {
    puts "check: unconstrained endpoint $name"
  }
  if {[llength $endpoints] > 0} {
    check_failed endpoints "[llength $endpoints] unconstrained endpoints"
  }
  puts "check: endpoints all constrained"
}

# Hold every macro and block inside the core, on the manufacturing grid and
# apart from the others, and the register files in R0 or MY, so that their M4
# pins stay on a vertical edge. At 1,000 units a micron the kit's 1 nm grid
# holds any location, so each register file's M4 pins must also sit on the
# block's M4 tracks.
proc check_macros {{orientations {R0 MY}} {pin_layer M4}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid 1
  if {[$tech hasManufacturingGrid]} {
    set grid [$tech getManufacturingGrid]
  }
  set core [$block getCoreArea]
  set track_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
  if {$track_grid eq "NULL"} {
    check_failed macros "no $pin_layer tracks"
  }
  set track_origin [lindex [$track_grid getGridPatternY 0] 0]
  set track_step [lindex [$track_grid getGridPatternY 0] 2]
  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      lappend problems "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend problems [format "%s origin (%.4f %.4f) is off the %.3f um manufacturing grid" $name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $grid]]
    }
    if {[[$inst getMaster] getName] ni $::macro_names} {
      continue
    }
    if {[$inst getOrient] ni $orientations} {
      lappend problems "$name has orientation [$inst getOrient]"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($centre - $track_origin) % $track_step != 0} {
        lappend problems [format "%s pin %s at y %.4f is off the %s tracks" $name [[$iterm getMTerm] getName] \
          [ord::dbu_to_microns $centre] $pin_layer]
      }
      break
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach line $problems {
    puts "check: macro $line"
  }
  if {[llength $problems] > 0} {
    check_failed macros "[llength $problems] illegal macro placements"
  }
  puts "check: [llength $macros] macros legal"
}

# Check the grid of both supplies, and that every supply pin of every instance
# has its net after global_connect
proc check_supplies {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      check_failed supplies "power grid of $net: $message"
    }
  }
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach name [lrange $open 0 19] {
    puts "check: unconnected supply pin $name"
  }
  if {[llength $open] > 0} {
    check_failed supplies "[llength $open] unconnected supply pins"
  }
  puts "check: supplies connected"
}
