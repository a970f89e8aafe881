# tomah_fc scan shift mode

set core_period 10000
set fabric_period 10000
# Leave scan_en free, because it toggles between shift and capture at the test clock. The mode then times it as an
# input with the test budget, into the spine's SE pins and through the views into each partition.
set scan_enable free
set test_enable 1
set mbist_enable 0
set edge_budget [expr {0.45 * $core_period}]
set ahb_budget [expr {0.45 * $fabric_period}]
source [file join [file dirname [info script]] common.sdc]
