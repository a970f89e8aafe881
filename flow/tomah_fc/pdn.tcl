# tomah_fc power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid as in the partitions, M7 over the whole die, mesh on M8 and M9
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set mesh_strap_width 1.6
set mesh_strap_pitch 8.75
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
  -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] \
  -pitch $mesh_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] \
  -pitch $mesh_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6, V7 and V8 cuts by hand, because the default arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fc_partition -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Feed the die monitor's M8 supply bars from the M9 straps
define_pdn_grid -name monitor -voltage_domains CORE -macro -cells die_monitor -halo {0 0 0 0}
add_pdn_connect -grid monitor -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen
