# Functional ECO stage

# Reads a signed layout (FUNCTION_START: its database, extraction and
# netlist), applies the functional patch that flow/lib/function_patch.py
# writes from the start's and the new synthesis, and routes only the nets
# that the patch touched. New cells go into free sites near their fan-in with
# every start cell locked; the rows are filled again after.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib openroad.tcl]
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow lib vt.tcl]
source [file join $flow_root flow lib eco_route.tcl]
set block $::env(FLOW_BLOCK)
set stage function
set start $::env(FUNCTION_START)
# The top's setup then takes the partitions' sign-off views, built from the
# partition's own ECO
set ::env(FLOW_STAGE) eco
source [file join $flow_root flow $block setup.tcl]
set level_dir [file join $build_dir $block]
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count
puts "stage $stage of $block from $start, $thread_count threads"

load_libraries 0
read_db $start.odb
read_spef $start.spef
set ::clock_tree_built 1
load_constraints
source [file join $flow_root flow $block place.tcl]
source [file join $flow_root flow $block route.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set report_dir [file join $level_dir reports]
file mkdir $report_dir
set log_file [file join $level_dir logs function.log]
eco_slack "start"

# Write the patch from both syntheses
source [file join $flow_root flow $block function.tcl]
if {[info commands function_measure] ne ""} {
  function_measure "start"
}
set patch_file [file join $level_dir function_patch.tcl]
puts [exec python3 [file join $flow_root flow lib function_patch.py] \
  --start-synth $::env(FUNCTION_START_SYNTH) --new-synth [file join $level_dir synth.v] \
  --module $function_module --prefix $function_prefix --registers {*}$function_registers \
  --layout $start.v --liberty-dir $platform_lib_dir --out $patch_file]
source $patch_file

set block_db [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pins_before [eco_net_pins]
set masters_before {}
foreach inst [$block_db getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Instance of a patch name, whose brackets the database may hold escaped
proc patch_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "patch: no instance $name in the layout"
  }
  return $inst
}

# Net of a patch reference: a layout pin's net, or a net of the patch
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  set inst [patch_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: $name/$pin is on no net"
  }
  return [$iterm getNet]
}

# Centre of the cells on a net other than the one given, in database units
proc patch_fan_in_centre {nets skip} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $skip || ![$iterm isOutputSignal] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Add the new cells, leaves first, each at the centre of its drivers
set added {}
foreach entry $patch_cells {
  lassign $entry name master_name inputs output_pin output source
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  set inst [odb::dbInst_create $block_db $master $name]
  set input_nets {}
  foreach {pin reference} $inputs {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    lappend input_nets $net
  }
  [$inst findITerm $output_pin] connect [patch_net $output]
  set centre [patch_fan_in_centre $input_nets $inst]
  if {$centre eq {}} {
    error "patch: $name has no placed driver to stand beside"
  }
  $inst setLocation {*}$centre
  $inst setPlacementStatus PLACED
  lappend added $name
  puts [format "function: added %s %s (from %s) at (%.2f, %.2f) um" $name $master_name $source \
    [expr {[lindex $centre 0] / double($units)}] [expr {[lindex $centre 1] / double($units)}]]
}
global_connect

# Move each changed register's data input to its new cone. The buffers that
# the start's repairs put in front of the register alone, hold buffers most
# of all, stay where they are and take the new cone at their input, so that
# the register keeps its hold margin.
set old_nets {}
set kept_buffers 0
foreach entry $patch_registers {
  lassign $entry name reference
  set iterm [[patch_inst $name] findITerm D]
  while {1} {
    set net [$iterm getNet]
    set loads {}
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        lappend loads $other
      }
    }
    if {$driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
    incr kept_buffers
  }
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  puts "function: $name/D takes [[patch_net $reference] getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName], in place of [[lindex $old_nets end] getName]"
}
puts "function: $kept_buffers buffers in front of the changed registers kept"

# Remove the logic that the change leaves without loads, from the old data
# nets back towards the registers
proc patch_is_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}
set removed {}
set pending {}
foreach net $old_nets {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net [$block_db findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || ![patch_is_dead $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [[$input getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    puts "function: removed [$inst getName] [$master getName], without loads"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set handle [open [file join $report_dir function_cells.tsv] w]
foreach name $added {
  puts $handle "added\t$name\t[[[$block_db findInst $name] getMaster] getName]"
}
foreach entry $removed {
  puts $handle "removed\t[join $entry \t]"
}
close $handle
puts "function: [llength $added] cells added, [llength $removed] removed"

# Legalize only the new cells
set locked {}
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $added {
  set inst [$block_db findInst $name]
  puts [format "function: %s placed at (%.2f, %.2f) um" $name \
    [expr {[lindex [$inst getLocation] 0] / double($units)}] [expr {[lindex [$inst getLocation] 1] / double($units)}]]
}
eco_slack "placed, new nets without wires"

# Keep every clock net's wire shapes, to name the nets whose wires the router
# laid again. Holding them out of its reach failed: as special wires they met
# 226 end-of-line markers on their own rectangles in the router's first pass,
# and as obstructions the route ended clean but the router stopped on signal
# 11 while it wrote back pin access points (runs/release-1.2-eco.rst).
set clocks_before [eco_clock_digests]
set start_time [clock seconds]
set rerouted [eco_route_changed $pins_before $report_dir $log_file]
puts "function: $rerouted nets routed in [expr {([clock seconds] - $start_time + 30) / 60}] min"
set moved {}
dict for {name digest} [eco_clock_digests] {
  if {![dict exists $clocks_before $name] || [dict get $clocks_before $name] ne $digest} {
    lappend moved $name
  }
}
puts "function: [llength $moved] of [dict size $clocks_before] clock nets laid again: [lrange $moved 0 19]"

# Fill the rows again and check as the final stage does
source [file join $flow_root flow lib final.tcl]
save_extracted_stage $stage

# The level's own measures on the routed and extracted patch
if {[info commands function_measure] ne ""} {
  read_spef [file join $level_dir $stage.partial.spef]
  set failure [function_measure "routed"]
  if {$failure ne ""} {
    set ::stage_failure $failure
  }
}
if {[info exists ::stage_failure]} {
  puts $::stage_failure
  error $::stage_failure
}
