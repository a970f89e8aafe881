# fc_partition engineering changes

# Each change answers a miss of the routed partition at sign-off
# (runs/first-signoff.rst).

# Port check: eight ports met logic with no buffer between
eco_buffer_ports [primary_cell BUFx2]

# Clock slew: the clock gates of the register files' read and write clocks
# (ICGx1) drove the macros' clock pins with 380 to 466 ps of slew at the slow
# corner, against 320. The flow keeps clock gates out of repair, so they are
# sized here.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} {
    continue
  }
  set drives_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    replace_cell [$inst getName] [regsub {^ICGx1_} [[$inst getMaster] getName] ICGx3_]
    incr resized
  }
}
puts "eco: $resized register-file clock gates sized to ICGx3"

# Slew and capacitance on the routed wires: 43 pins over at the slow corner
repair_design

# Setup: -89.9 ps at the slow corner, 254 endpoints
repair_timing -setup -repair_tns 100

# Hold: -8.8 ps at the fast corner, 41 endpoints
repair_timing -hold -hold_margin $hold_margin_ps
eco_slack "repaired"
