# tomah_fc routing settings

# Reserve a quarter of each layer's tracks in global routing, as the platform does
set route_adjustment 0.25

# Global routing repairs with the margins that its wire estimate lacks against
# the routed wires' extraction, so that the routed top meets timing without an
# ECO that routes every net again (81 min on run T12). From run T12's global
# routing to its routed top, the worst setup slack at SS fell by 43.4 ps
# (+0.3 to -43.1 ps, the scan outputs' long wires to the south edge) and the
# worst hold slack by 21.2 ps at SS and 17.0 ps at FF (runs/partition-closure.rst).
# Those routed figures took the port budgets' reference register as chosen
# without parasitics (runs/partition-p13.rst), and sign-off of T12's ECO read
# hold -2.2 ps at FF, so hold takes 5 ps above its 10 ps for flat timing: a
# margin of 32 ps found 5,553 endpoints to repair and had not ended after
# 25 minutes (run T14's first global routing). The ECO stage on the routed
# wires keeps the 10 ps (flow/tomah_fc/eco.tcl).
set hold_margin_ps 15

# Repair setup 45 ps above the bound (above). Let hold repair add buffers
# beyond the resizer's default share of the cells, because the spine's scan
# paths and the partition inputs need many
set repair_options {-max_buffer_percent 60 -setup_margin 45}

# Time the scan inputs for hold only from here on. The flow mode times them at
# the core period, while they move only in the shift mode, which the sign-off
# shift mode times at 10 ns. The scan outputs keep their setup budget: the
# functional modes time each chain's last flop to its port, and they missed by
# 40.8 ps at sign-off while the flow did not time them (runs/signoff-correlation.rst).
set_false_path -setup -from [get_ports {scan_in[*]}]

# Give each signal net that crosses the monitor's keep-out within its width a
# repeater in the nearer side channel, before global routing. The router's
# incremental maze searches only a few microns beyond a net's pins, so such a
# net, once repair touches it, finds no way round the 30 um keep-out. On the
# 320 um die, global routing stopped twice in repair_design on a scan hop from
# the south of the spine to u_spine.crossbar_data[114] in the north, with
# GRT-0183 (heap underflow during 3D maze routing), and routed with the
# repeaters (run T16).
if {$::stage eq "groute"} {
  set design_block [ord::get_db_block]
  set monitor ""
  foreach inst [$design_block getInsts] {
    if {[[$inst getMaster] getName] eq "die_monitor"} {
      set monitor $inst
    }
  }
  set keepout [$monitor getBBox]
  set channel_gap [ord::microns_to_dbu 2.0]
  set crossing {}
  foreach net [$design_block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    if {[tcl::mathfunc::min {*}$xs] >= [$keepout xMin] && [tcl::mathfunc::max {*}$xs] <= [$keepout xMax]
        && [tcl::mathfunc::min {*}$ys] < [$keepout yMin] && [tcl::mathfunc::max {*}$ys] > [$keepout yMax]} {
      set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set x [expr {$centre - [$keepout xMin] < [$keepout xMax] - $centre ? [$keepout xMin] - $channel_gap : [$keepout xMax] + $channel_gap}]
      lappend crossing [list [$net getName] $x]
    }
  }
  set y [ord::dbu_to_microns [expr {([$keepout yMin] + [$keepout yMax]) / 2}]]
  set count 0
  foreach entry $crossing {
    lassign $entry name x
    insert_buffer -buffer_cell [primary_cell BUFx4] -net $name -location [list [ord::dbu_to_microns $x] $y] \
      -buffer_name keepout_repeater_$count -net_name keepout_repeater_net_$count
    incr count
  }
  detailed_placement
  puts "groute: $count nets across the monitor's keep-out get a repeater in a side channel"
}
