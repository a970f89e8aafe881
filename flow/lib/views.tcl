# Abstract and timing views of a hardened block

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib openroad.tcl]
set block $::env(VIEWS_BLOCK)
set view $::env(VIEWS_VIEW)
set database $::env(VIEWS_DATABASE)
source [file join $flow_root flow $block setup.tcl]
set view_dir [file join $flow_root $::env(VIEWS_DIR)]
file mkdir $view_dir
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
puts "views: $view of $block from $database"

# Write the abstract, with every layer that the block uses blocked over its outline
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $block.lef]
  puts "views: [file join $view_dir $block.lef]"
  exit
}

# Load one corner only. With several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner [dict get {slow ss typical tt fast ff} $view]
set corners [list $corner]
load_libraries 0
read_db $database

# Read the block's constraints without input drivers, because the timing model
# would count the driving cell's delay into every arc from an input. Leave out
# the port delays too: the model writer drops them, and the input constraints
# below are timed from an ideal launch at the clock edge.
set stage [file rootname [file tail $database]]
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
set left_out {set_driving_cell set_input_delay set_output_delay}
foreach command $left_out {
  rename $command views_$command
  proc $command {args} "puts \"views: $command left out\""
}

# Note each input's clock, which the input constraints below are timed from
set input_clocks [dict create]
proc set_input_delay {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach item [lindex $args end] {
    if {[catch {get_full_name $item} name]} {
      foreach port [get_ports $item] {
        dict set ::input_clocks [get_full_name $port] $clock
      }
    } else {
      dict set ::input_clocks $name $clock
    }
  }
  puts "views: set_input_delay left out"
}
read_sdc [file join $flow_root $flow_sdc]
foreach command $left_out {
  rename $command {}
  rename views_$command $command
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Time scan_en for setup, against the flow mode's false path. It toggles
# between shift and capture, and the top's shift mode times it into the
# partition through this arc. test_mode and mbist_mode stay static.
unset_path_exceptions -setup -from [get_ports scan_en]

# Extract the routed wires, or estimate them before routing
source [file join $platform_dir setRC.tcl]
if {$stage in {route final eco swap}} {
  extract_routed [file join $view_dir ${block}_$view.spef]
} else {
  estimate_parasitics -placement
}

# Boundary slews. The input constraints are tables over the slew at the
# pin, up to the kit's limit of 320 ps, which the view states as the pin's
# max_transition. Each clock port is taken at the most that the level above
# delivers at this corner (31 to 44 ps were measured at the partition's clk
# at FF and SS) for hold and for the clock-to-output arcs, and ideal for
# setup, and that limit is its max_transition. The top's sign-off holds the
# partition to both.
set clock_ports {}
set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  }
}
set slew_points {0 40 160 320}
set data_slew_limit [lindex $slew_points end]
set clock_slew_limit [dict get {ss 50 tt 40 ff 35} $corner]

# Write the model before any timing search, once for each clock slew, the
# corner's limit first. Written after report_checks, the model's
# clock-to-output arcs came out about 6% slower, and the top derated them
# again. write_timing_model leaves out the SDC's derates, and the top derates
# these arcs as cells of its own.
set_input_transition 0 $data_inputs
set clock_slew_points [list 10 20 $clock_slew_limit]
set models [dict create]
foreach clock_slew [lreverse $clock_slew_points] {
  set_input_transition $clock_slew $clock_ports
  set model [file join $view_dir ${block}_$view.$clock_slew.model]
  write_timing_model -library_name ${block}_$view -cell_name $block $model
  set handle [open $model]
  dict set models $clock_slew [read $handle]
  close $handle
  file delete $model
  puts "views: model written at clock slew $clock_slew ps"
}
set_input_transition $clock_slew_limit $clock_ports
report_checks -path_delay min_max -group_path_count 1 -format end

# Time the input constraints with the block's derates
# The top applies no derate to a setup or hold constraint of the view, so
# each is timed here with the 5% and 10% derates of the SDC: from every input
# and edge, with the port at the clock edge and no uncertainty, a setup
# constraint is the period less the worst slack and a hold constraint is the
# negative worst slack.
set_clock_uncertainty 0 [all_clocks]
set default_clock [get_property [lindex [all_clocks] 0] name]
set periods [dict create]
foreach port $data_inputs {
  set name [get_full_name $port]
  set clock [expr {[dict exists $input_clocks $name] ? [dict get $input_clocks $name] : $default_clock}]
  set_input_delay 0 -clock [get_clocks $clock] $port
  dict set launch_clocks $name $clock
  dict set periods $name [get_property [get_clocks $clock] period]
}
proc worst_slack_from {port edge side} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[get_property [get_property $end endpoint] is_port]} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set constraints [dict create]
foreach side {max min} type {setup hold} clock_slew [list 0 $clock_slew_limit] {
  set_input_transition $clock_slew $clock_ports
  foreach slew $slew_points {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
      foreach edge {rise fall} {
        set slack [worst_slack_from $port $edge $side]
        if {$slack ne ""} {
          set value [expr {$type eq "setup" ? [dict get $periods [get_full_name $port]] - $slack : -$slack}]
          dict set constraints [get_full_name $port] $type $edge $slew $value
        }
      }
    }
    puts "views: $type constraints timed at input slew $slew ps and clock slew $clock_slew ps"
  }
}

# Measure how much sooner each output switches in the early analysis. The
# model's clock-to-output arcs follow the late arrival, and the early one is
# about 5% sooner, because the kit's pin capacitances have a lower range that
# the early analysis takes. One arc would read hold at the outputs optimistic.
# Only paths launched by a clock edge count. An input's path to an output,
# such as the top's from hresetn to ahb_hreadyout, keeps the model's arc.
unset_timing_derate
foreach port $data_inputs {
  unset_input_delay -clock [get_clocks [dict get $launch_clocks [get_full_name $port]]] $port
}
set early_offsets [dict create]
foreach clock_slew $clock_slew_points {
  set_input_transition $clock_slew $clock_ports
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set arrivals {}
      foreach side {max min} {
        set ends [find_timing_paths -from [all_clocks] -${edge}_to $port -unconstrained -path_delay $side]
        if {[llength $ends] == 0} {
          break
        }
        if {[get_property [get_property [lindex $ends 0] startpoint] is_port]} {
          error "views: $name is reached from an input, which the model has no arc for"
        }
        lappend arrivals [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      }
      if {[llength $arrivals] == 2} {
        lassign $arrivals late early
        dict set early_offsets $name $edge $clock_slew [expr {max(0.0, $late - $early)}]
      }
    }
  }
  puts "views: early clock-to-output arrivals measured at clock slew $clock_slew ps"
}

# Put the derated constraint tables and the slew limits into the model
proc view_pin {text name} {
  set first [string first "\n    pin(\"$name\") \{\n" $text]
  if {$first < 0} {
    error "views: the model has no pin $name"
  }
  set last [string first "\n    \}" $text [expr {$first + 1}]]
  return [list $first [expr {$last + 5}]]
}
set text [dict get $models $clock_slew_limit]
set open_brace \u007b
set close_brace \u007d
set template "  lu_table_template(input_slew) $open_brace\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $slew_points {, }]\");\n  $close_brace\n"
if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} $text whole load_index]} {
  error "views: the model has no load template"
}
append template "  lu_table_template(clock_slew_load) $open_brace\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n    index_1(\"[join $clock_slew_points {, }]\");\n    index_2(\"$load_index\");\n  $close_brace\n"
set at [string first "\n  type (" $text]
if {$at < 0} {
  set at [string first "\n  cell (" $text]
}
set text [string replace $text $at $at "\n$template"]
set tables 0
dict for {name types} $constraints {
  lassign [view_pin $text $name] first last
  set body [string range $text $first $last]
  dict for {type edges} $types {
    set pattern "timing_type : ${type}_rising;(\\s*)rise_constraint\\(scalar\\) \\${open_brace}\\s*values\\(\"(\[^\"\]+)\"\\);\\s*\\${close_brace}(\\s*)fall_constraint\\(scalar\\) \\${open_brace}\\s*values\\(\"(\[^\"\]+)\"\\);\\s*\\${close_brace}"
    if {![regexp $pattern $body whole space rise between fall]} {
      error "views: the model has no $type arc at $name"
    }

    # Keep the model's underated value, timed at an ideal input, where it is larger
    set replacement "timing_type : ${type}_rising;"
    foreach edge {rise fall} scalar [list $rise $fall] gap [list $space $between] {
      set values {}
      foreach slew $slew_points {
        set value $scalar
        if {[dict exists $edges $edge $slew]} {
          set value [dict get $edges $edge $slew]
          if {$slew == 0} {
            set value [expr {max($value, $scalar)}]
          }
        }
        lappend values [format %.5f $value]
      }
      append replacement "$gap${edge}_constraint(input_slew) $open_brace\n          values(\"[join $values {, }]\");\n        $close_brace"
      incr tables
    }
    set body [string map [list $whole $replacement] $body]
  }
  set text [string replace $text $first $last $body]
}

# Give each output a late and an early clock-to-output arc, each a table over
# the clock slew and the load. The top takes the later arc for setup and the
# earlier one for hold. The early arc carries an SDF condition that is always
# true, because OpenSTA reads a second arc between the same pins, with the same
# condition, as the first one again. An arc from an input, such as the top's
# from hresetn to ahb_hreadyout, stays as the model wrote it.
proc clock_group {body name} {
  set clock_groups {}
  set at 0
  while {[set first [string first "\n      timing() \{" $body $at]] >= 0} {
    set last [expr {[string first "\n      \}" $body [expr {$first + 1}]] + 7}]
    set group [string range $body $first $last]
    if {[string match "*timing_type : rising_edge;*" $group]} {
      lappend clock_groups [list $first $last]
    } elseif {[string match "*timing_type : *" $group] && ![string match "*timing_type : combinational;*" $group]} {
      error "views: $name has an arc other than one from a clock edge or an input"
    }
    set at $last
  }
  if {[llength $clock_groups] > 1} {
    error "views: $name has more than one arc from a clock"
  }
  return [lindex $clock_groups 0]
}
proc arc_tables {text name} {
  lassign [view_pin $text $name] first last
  set body [string range $text $first $last]
  set body [string range $body {*}[clock_group $body $name]]
  set tables [dict create]
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    if {![regexp [format {%s\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $table] $body whole index values]} {
      error "views: no $table table at $name"
    }
    dict set tables $table [list $index [split [string map {" " ""} $values] ,]]
  }
  return $tables
}
proc arc_group {clock clock_slews load_index rows {condition ""}} {
  set group "\n      timing() \u007b\n        related_pin : \"$clock\";\n        timing_type : rising_edge;"
  if {$condition ne ""} {
    append group "\n        sdf_cond : \"$condition\";"
  }
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    set lines {}
    foreach clock_slew $clock_slews {
      lappend lines "\"[join [dict get $rows $table $clock_slew] {, }]\""
    }
    append group "\n        $table\(clock_slew_load\) \u007b\n          index_1(\"[join $clock_slews {, }]\");\n          index_2(\"$load_index\");"
    append group "\n          values([join $lines ", \\\n                 "]);\n        \u007d"
  }
  return "$group\n      \u007d"
}
set output_arcs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  lassign [view_pin $text $name] first last
  set body [string range $text $first $last]
  set group [clock_group $body $name]
  if {$group eq ""} {
    continue
  }
  lassign $group group_first group_last
  if {![regexp {related_pin : "([^"]+)";} [string range $body $group_first $group_last] whole clock]} {
    error "views: no related pin at $name"
  }

  # Keep an output's own loads where the model gives it other ones than the template's
  set late [dict create]
  set early [dict create]
  set output_index ""
  foreach clock_slew $clock_slew_points {
    dict for {table entry} [arc_tables [dict get $models $clock_slew] $name] {
      lassign $entry index values
      if {$output_index eq ""} {
        set output_index $index
      }
      if {[string map {" " ""} $index] ne [string map {" " ""} $output_index]} {
        error "views: $table at $name is not indexed by the loads of its other tables"
      }
      dict set late $table $clock_slew $values
      if {[string match cell_* $table]} {
        set edge [dict get {cell_rise rise cell_fall fall} $table]
        if {![dict exists $early_offsets $name $edge $clock_slew]} {
          error "views: no early arrival at $name ($edge)"
        }
        set offset [dict get $early_offsets $name $edge $clock_slew]
        set shifted {}
        foreach value $values {
          lappend shifted [format %.5f [expr {$value - $offset}]]
        }
        set values $shifted
      }
      dict set early $table $clock_slew $values
    }
  }
  if {[string map {" " ""} $output_index] eq [string map {" " ""} $load_index]} {
    set output_index $load_index
  }
  set arcs "[arc_group $clock $clock_slew_points $output_index $late][arc_group $clock $clock_slew_points $output_index $early "1'b1"]"
  set body [string replace $body $group_first $group_last $arcs]
  set text [string replace $text $first $last $body]
  incr output_arcs
}

# State the slew limits and each input's capacitance range. The model gives
# the late capacitance alone, and the early one of the clock net is 0.6 fF
# less at FF, which made the top's clock driver 0.9 ps slow for hold out of
# the partition.
foreach port [concat $clock_ports $data_inputs] {
  set name [get_full_name $port]
  set limit [expr {$name in $clock_names ? $clock_slew_limit : $data_slew_limit}]
  lassign [view_pin $text $name] first last
  set body [string range $text $first $last]
  if {![regsub {(direction : input;\n)} $body "\\1      max_transition : $limit;\n" body]} {
    error "views: no direction at pin $name"
  }
  sta::with_output_to_variable report [list report_net -digits 4 $name]
  if {![regexp {Total capacitance: ([0-9.]+)(-[0-9.]+)?} $report whole early late]} {
    error "views: no capacitance for the net of $name"
  }
  set late [expr {$late eq "" ? $early : [string range $late 1 end]}]
  set range "($early, $late)"
  set capacitance "      rise_capacitance : $late;\n      fall_capacitance : $late;\n      rise_capacitance_range $range;\n      fall_capacitance_range $range;\n"
  if {![regsub {(\n      capacitance : [0-9.]+;\n)} $body "\\1$capacitance" body]} {
    error "views: no capacitance at pin $name"
  }
  set text [string replace $text $first $last $body]
}

set liberty [file join $view_dir ${block}_$view.lib]
set handle [open $liberty w]
puts -nonewline $handle $text
close $handle
puts "views: $tables constraint tables over input slew, [llength $data_inputs] data inputs"
puts "views: $output_arcs outputs with late and early arcs over clock slew and load"
puts "views: $liberty"
