# Timing across the partitions' edges

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [pwd]
set mode [setting BOUNDARY_MODE func]
set corner [setting BOUNDARY_CORNER SS]
set views [setting BOUNDARY_VIEWS {}]
set top_run [setting BOUNDARY_TOP_RUN build/signoff/tomah_fc]
set block_run [setting BOUNDARY_BLOCK_RUN build/signoff/fc_partition]
set sdc_dir [file normalize [setting BOUNDARY_SDC_DIR constraints/tomah_fc]]
set build [file normalize [setting BOUNDARY_BUILD build/checks/boundary_timing]]
set platform_lib_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
set instances {u_partition0 u_partition1 u_partition2 u_partition3}
set reading [expr {$views eq "" ? "flat" : "views $views"}]
file mkdir $build
puts "boundary: $mode at $corner, $reading, constraints from $sdc_dir"

# Read the corner's cells, register files and die monitor
foreach vt {L R SL} {
  foreach library [lsort [glob [file join $platform_lib_dir asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]]] {
    read_liberty $library
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty [file join $platform_lib_dir $macro.lib]
}
read_liberty [file join $root views die_monitor.lib]

# Read the partition flat from its own netlist, or by its view
read_verilog [file join $top_run layout final.v]
if {$views eq ""} {
  read_verilog [file join $block_run layout final.v]
} else {
  read_liberty [file join $views fc_partition_[dict get {SS slow TT typical FF fast} $corner].lib]
}
link_design tomah_fc

# Read the top's parasitics, and the partition's once an instance. Its SPEF
# has the divider '|' and names with '/' inside them, so a copy with the
# divider '/' and each '/' escaped is read.
read_spef [file join $top_run parasitics $corner.spef]
if {$views eq ""} {
  set spef [file join $build fc_partition.$corner.escaped.spef]
  if {![file exists $spef]} {
    exec sed -e {s#^\*DIVIDER |#*DIVIDER /#} -e {/^\*DIVIDER/!s#/#\\/#g} \
      [file join $block_run parasitics $corner.spef] > $spef.partial
    file rename -force $spef.partial $spef
  }
  foreach instance $instances {
    read_spef -path $instance $spef
  }
}

# Read the mode's constraints on the built clock tree
set ::clock_tree_built 1
read_sdc [file join $sdc_dir $mode.sdc]
set_propagated_clock [all_clocks]
puts "boundary: port budgets count from [mean_clock_arrival clk] (clk)"

# Sort the partitions' pins by direction
set inputs {}
set outputs {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$direction eq "input" && $name ne "$instance/clk"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
}
puts "boundary: [llength $inputs] partition inputs, [llength $outputs] outputs"

# Time the worst path through each partition pin, and keep the worst of each
# kind: from a top register or port into a partition, and out of a partition
# to a top register or port
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]
set table [open [file join $build pins.$mode.$corner.txt] w]
set worst [dict create]
set directions [expr {[setting BOUNDARY_SURVEY 1] ? {in out} : {}}]
foreach direction $directions {
  set pins [expr {$direction eq "in" ? $inputs : $outputs}]
  puts "boundary: timing [llength $pins] pins, $direction"
  flush stdout
  foreach pin $pins {
    set ends [find_timing_paths -through $pin -path_delay $delay]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set outside [expr {$direction eq "in" ? $start : $stop}]
    if {[regexp {^u_partition\d/} [get_full_name $outside]]} {
      continue
    }
    set kind "[expr {[get_property $outside is_port] ? "port" : "register"}] $direction"
    set slack [get_property $end slack]
    set line [list $slack [get_full_name $start] [get_full_name $pin] [get_full_name $stop]]
    puts $table [format "%s %.2f %s %s %s" [string map {" " _} $kind] {*}$line]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind $line
    }
  }
}
close $table
foreach kind {{register in} {port in} {register out} {port out}} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slack start pin stop
    puts [format "WORST %s %s %s %s %.2f ps: %s through %s to %s" $mode $corner $check $kind $slack $start $pin $stop]
  } else {
    puts "WORST $mode $corner $check $kind: no path"
  }
}

# Report scan_en into each partition
foreach instance $instances {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -through [get_pins $instance/scan_en] -path_delay $side]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      puts [format "SCAN_EN %s %s %s %.2f ps: scan_en through %s/scan_en to %s" $mode $corner \
        [dict get {max setup min hold} $side] [get_property $end slack] $instance [get_full_name [get_property $end endpoint]]]
    } else {
      puts "SCAN_EN $mode $corner [dict get {max setup min hold} $side] none: scan_en through $instance/scan_en"
    }
  }
}

# Read given paths, each as start, partition pin and end ("-" for any)
proc objects {name} {
  return [concat [get_pins -quiet $name] [get_ports -quiet $name]]
}
foreach {start pin stop} [setting BOUNDARY_PATHS {}] {
  set arguments [list -through [get_pins $pin] -path_delay $delay]
  if {$start ne "-"} {
    lappend arguments -from [objects $start]
  }
  if {$stop ne "-"} {
    lappend arguments -to [objects $stop]
  }
  set ends [find_timing_paths {*}$arguments]
  if {[llength $ends] == 0} {
    puts "PATH $mode $corner $check none: $start through $pin to $stop"
    continue
  }
  set end [lindex $ends 0]
  puts [format "PATH %s %s %s %.2f ps: %s through %s to %s" $mode $corner $check [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] $pin [get_full_name [get_property $end endpoint]]]
  report_checks -from [get_property $end startpoint] -through [get_pins $pin] -to [get_property $end endpoint] \
    -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 2 >> [file join $build paths.$mode.$corner.txt]
}
