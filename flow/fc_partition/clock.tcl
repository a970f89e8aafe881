# fc_partition clock tree

# Estimate clock wires on M5, whose resistance is about a third of the platform's clock figure
set_wire_rc -clock -layer M5

# Size the clock gates that drive a register file's clock pin. The builder
# skips a net with one sink, so the gate drives the macro's 25 fF pin alone:
# ICGx1 gave 466 ps of slew at SS and 180 ps at TT (runs/signoff-correlation.rst).
# ICGx8DC gives about 35 ps at TT into 25 fF by its Liberty table.
set macro_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match ICGx1_* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      replace_cell [$inst getName] [regsub {^ICGx1_} [$master getName] ICGx8DC_]
      incr macro_gates
      break
    }
  }
}
puts "clock: $macro_gates register-file clock gates sized to ICGx8DC"

# Build one tree from the pin band, with the macros' clock gates as its sinks' parents.
# Cluster the sinks within 20 um and repair long clock wires: a leaf buffer of
# a gated group drove ten flops 25 um away with 154 ps of slew at TT
# (runs/signoff-correlation.rst).
clock_tree_synthesis \
  -root_buf [primary_cell BUFx12] \
  -buf_list [list [primary_cell BUFx4] [primary_cell BUFx8] [primary_cell BUFx12]] \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets
buffer_lone_clock_sinks [primary_cell BUFx4]
