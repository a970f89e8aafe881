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
