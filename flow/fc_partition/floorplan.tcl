# fc_partition floorplan

# Outline and margins. Utilization is judged on the routed partition, so the
# outline is sized from the routed area of run P13 (release 1.0): 9,787 um2 of
# cells, taps and macros. The core width aims at 53.5%, the middle of the band
# from 53% to 54% that the routed partition must land in, which leaves about
# 90 um2 either way for repair that differs from P13's (its global-route
# repair alone added 44 um2). At 54% exactly, 27 um2 would have been left.
set target_utilization 0.535
set routed_area 9787
set die_margin 1.08
set column_margin 4.32
# Hold the bank pipeline channel at 40.608 um rather than deriving it from the
# cell area: it holds the bank result adders, the partition's setup-critical
# paths, and the smaller outline would have narrowed it to about 38 um. Run
# P13 had derived 40.176 um. Only the east region narrows.
set bank_channel_width 40.608
set macro_halo 1.08

# Find the macros by master and instance name
set banks [dict create]
set frontiers [dict create]
set queue ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(?:u_bank|g_bank\\?\[)(\d)} $name -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {^(?:u_frontier|g_frontier\\?\[)(\d)} $name -> index]} {
    dict set frontiers $index $inst
  } elseif {[regexp {^u_queue} $name]} {
    set queue $inst
  } else {
    error "macro $name belongs to no column"
  }
}
if {[dict size $banks] != 8 || [dict size $frontiers] != 2 || $queue eq ""} {
  error "expected 8 banks, 2 frontier macros and a queue"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set small_master [$queue getMaster]
set small_width [ord::dbu_to_microns [$small_master getWidth]]
set small_height [ord::dbu_to_microns [$small_master getHeight]]

# Size the core from the routed area at the target utilization
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set macro_area [instance_area is_macro]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_height [snap_up [expr {4 * $bank_height + 2 * $column_margin}] $row_height]
set core_width [snap_up [expr {$routed_area / $target_utilization / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "floorplan: core %.3f x %.3f um (%.0f um2 routed at %.1f%%), die %.0f um2, %.0f um2 of macros" \
  $core_width $core_height $routed_area [expr {100.0 * $routed_area / ($core_width * $core_height)}] \
  [expr {$die_width * $die_height}] $macro_area]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]] \
  -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

puts [format "floorplan: bank channel %.3f um" $bank_channel_width]

# Place the bank columns facing each other across the bank pipeline channel
set core_x $die_margin
set column_y [expr {$die_margin + $column_margin}]
set west_x $core_x
set centre_x [expr {$west_x + $bank_width + $bank_channel_width}]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$column_y + $index * $bank_height}]
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [[dict get $banks [expr {$index + 4}]] getName] -location [list $centre_x $y] -orientation R0
}

# Place the frontier macros and the queue back to back with the centre column,
# facing the logic at the pin band, with the queue at the north end. Their
# height is no whole number of M4 tracks, so each one steps by a track more.
set east_x [expr {$centre_x + $bank_width}]
set top_y [expr {$die_margin + $core_height - $column_margin}]
set small_step [expr {[snap_up $small_height 0.048] + 0.048}]
set order [list $queue [dict get $frontiers 1] [dict get $frontiers 0]]
for {set index 0} {$index < 3} {incr index} {
  set y [expr {$top_y - $small_height - $index * $small_step}]
  place_macro -macro_name [[lindex $order $index] getName] -location [list $east_x $y] -orientation MY
}
puts [format "floorplan: east region %.3f um wide, from the frontier macros to the core's east edge" \
  [expr {$die_margin + $core_width - $east_x - $small_width}]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Place the pins in one band on the spine-facing edge, in data-flow order from
# the south end, which lies next to the crossbar in the R0 instance
set pin_layer M4
set pin_edge east
set pin_groups {
  lanes_in {lane_valid* lane0_data* lane1_data*}
  lanes_out {lane_credit* write_done* idle}
  control {iteration_start scan_busy}
  clock {clk reset_in}
  maintenance {maint_*}
  bist {mbist_*}
  test {scan_en test_mode scan_in* scan_out*}
  queue {queue_credit queue_valid queue_data*}
}
set ports {}
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "pin group $group matches no port"
  }
  lappend ports {*}[lsort -dictionary -unique $names]
}
set all_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {[llength $ports] != [llength $all_ports]} {
  error "pin groups hold [llength $ports] of [llength $all_ports] ports"
}
set track_pitch 0.048
set track_offset 0.012
set band_low [expr {$die_margin + 1.0}]
set band_high [expr {$die_margin + $core_height - 1.0}]
set pin_pitch [expr {floor(($band_high - $band_low) / [llength $ports] / $track_pitch) * $track_pitch}]
set pin_y [expr {$track_offset + ceil(($band_low - $track_offset) / $track_pitch) * $track_pitch}]
foreach port $ports {
  place_pin -pin_name $port -layer $pin_layer -location [list [expr {$die_width - 0.120}] $pin_y] -pin_size {0.240 0.024}
  set pin_y [expr {$pin_y + $pin_pitch}]
}
puts [format "floorplan: %d pins on the %s edge at %.3f um" [llength $ports] $pin_edge $pin_pitch]

# Insert well taps, keeping rows clear of the macro halos
tapcell \
  -distance 25 \
  -tapcell_master [primary_cell TAPCELL] \
  -endcap_master [primary_cell TAPCELL] \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um, which halves the rail length from a cell to its
# strap: at 5.4 um the static drop reached 1.208% at a clock buffer
# (runs/signoff-correlation.rst)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the macros' M4 supply stripes with M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
