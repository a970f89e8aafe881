# tomah_fc flow mode

set core_period 909
set fabric_period 2500
set scan_enable free
set test_enable free
set mbist_enable free
set edge_budget 360
set ahb_budget 1250
source [file join [file dirname [info script]] common.sdc]
