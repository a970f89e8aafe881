# tomah_fc scan shift mode

set core_period 10000
set fabric_period 10000
set scan_enable 1
set test_enable 1
set mbist_enable 0
set edge_budget [expr {0.45 * $core_period}]
set ahb_budget [expr {0.45 * $fabric_period}]
source [file join [file dirname [info script]] common.sdc]
