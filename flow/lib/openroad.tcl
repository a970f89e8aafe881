# OpenROAD common procedures

# Read the technology, cells and macros for every corner
proc load_libraries {{with_lef 1}} {
  if {$with_lef} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
      read_lef $lef
    }
  }
  source [file join $::platform_dir liberty_suppressions.tcl]
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [concat [corner_liberty $corner] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the flow's constraints, the platform's wire parasitics and the cells
# that no repair may use. FLOW_EXTRA_SDC names more constraint files, read
# after the flow's own under the same checks.
proc load_constraints {} {
  set_dont_use $::dont_use_cells
  read_constraints [file join $::flow_root $::flow_sdc]
  if {[info exists ::env(FLOW_EXTRA_SDC)]} {
    foreach file $::env(FLOW_EXTRA_SDC) {
      read_constraints [file join $::flow_root $file]
    }
  }
  source [file join $::platform_dir setRC.tcl]
}

# Extract the routed wires and time by them. The technology LEF gives the
# cuts no resistance, so extraction takes them from the platform's wire
# estimates (its setRC.tcl), as sign-off's extraction does. The timer sees
# extracted parasitics only through a SPEF: without it the routed partition
# was timed with its pins' load alone, and read setup -0.6 ps in the flow
# and -89.9 ps at sign-off (runs/first-signoff.rst).
proc extract_routed {spef {read 1}} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "extract: the technology has no layer $layer"
    }
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $spef
  if {$read} {
    read_spef $spef
  }
}

# Load the database that the named stage wrote
proc load_stage {stage} {
  read_db [file join $::level_dir $stage.odb]
}

# Save the stage's database, DEF and Verilog netlist. The netlist leaves out
# taps, fillers and other cells that have no function, since simulation and
# timing have no model of them.
proc save_stage {stage {suffix ""}} {
  write_db [file join $::level_dir $stage$suffix.odb]
  write_def [file join $::level_dir $stage$suffix.def]
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only [file join $::level_dir $stage$suffix.v]
}

# Stages that extract their routed wires. Each one saves its database and
# extraction under temporary names (STAGE.partial.*), and its report session
# (flow/lib/report.tcl) reads both, reads the constraints after the
# extraction, reports, and only then gives them their names, the database
# last. A session stopped anywhere in the stage leaves the stage's database
# older than its stamp, or absent, so that the stage runs again.
set extracted_stages {route final eco swap function}

# Save a stage that extracts, under the temporary names
proc save_extracted_stage {stage} {
  set partial [file join $::level_dir $stage.partial]
  save_stage $stage .partial
  extract_routed $partial.spef 0
}

# Give a stage's temporary files their names, the database last, since make
# judges the stage by it
proc publish_stage {stage} {
  foreach extension {def v spef odb} {
    set partial [file join $::level_dir $stage.partial.$extension]
    if {![file exists $partial]} {
      error "publish: $partial is missing"
    }
  }
  foreach extension {def v spef odb} {
    file rename -force [file join $::level_dir $stage.partial.$extension] [file join $::level_dir $stage.$extension]
  }
  puts "stage: $stage published"
}

# Sum the area of the instances whose master passes a filter
proc instance_area {filter} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[{*}$filter $master]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

proc is_macro {master} {
  return [$master isBlock]
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"}]
}

proc is_any_cell {master} {
  return 1
}

# Report the figures of one stage, and keep them in the level's report folder
proc report_stage {stage} {
  set report_dir [file join $::level_dir reports]
  file mkdir $report_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area [instance_area is_standard_cell]
  set macro_area [instance_area is_macro]
  set all_area [instance_area is_any_cell]
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
      continue
    }
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set lines {}
  lappend lines [format "%s: core %.1f x %.1f um, %d cells, %d sequential, SLVT %.1f%%" $stage \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $cells $flops [expr {100.0 * $slvt / max($cells, 1)}]]
  lappend lines [format "%s: cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $stage \
    $cell_area $macro_area [expr {100.0 * $all_area / $core_area}]]
  if {[llength [all_clocks]] > 0} {
    foreach corner $::corners {
      lappend lines [format "%s: %s setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $stage $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
    }
  }
  # Worst slack of the paths from the inputs and to the outputs, as the port
  # budgets set them, to set beside sign-off's
  if {[llength [all_clocks]] > 0} {
    foreach corner $::corners {
      set figures {}
      foreach {label from_to} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
        foreach delay {max min} {
          set paths [find_timing_paths {*}$from_to -path_delay $delay -corner $corner -group_path_count 1]
          if {[llength $paths] == 0} {
            lappend figures "$label [dict get {max setup min hold} $delay] none"
          } else {
            lappend figures [format "%s %s %.1f" $label [dict get {max setup min hold} $delay] \
              [get_property [lindex $paths 0] slack]]
          }
        }
      }
      lappend lines [format "%s: %s ports: %s ps" $stage $corner [join $figures ", "]]
    }
  }
  set handle [open [file join $report_dir $stage.txt] w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
  report_checks -path_delay max -corner ss -group_path_count 20 -format end > [file join $report_dir $stage.setup_ends.txt]
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} > [file join $report_dir $stage.setup_paths.txt]
}

# Give each flop that the clock builder hung on a branch net, among clock
# buffers that drive on, a buffer of its own next to it. The builder's dummy
# loads drive nothing and do not count. Such a flop sits at the end of a
# branch wire that was sized for buffer inputs, and took up to 188 ps of
# clock slew at SS; its own buffer also brings its latency to the leaf level.
proc buffer_lone_clock_sinks {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set flops {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $cell]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          incr buffers
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      }
    }
    if {$buffers == 0 || [llength $flops] == 0} {
      continue
    }
    foreach iterm $flops {
      set flop [$iterm getInst]
      set name "clkbuf_lone_$count"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}[$flop getLocation]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "clknet_lone_$count"]
      $branch setSigType CLOCK
      $iterm disconnect
      $iterm connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      incr count
    }
  }
  puts "clock: $count flops on branch nets given their own $buffer_cell"
}
