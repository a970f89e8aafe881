# tomah_fc functional mode

set core_period 909
set fabric_period 2500
set scan_enable 0
set test_enable 0
set mbist_enable 0
set edge_budget 360
set ahb_budget 1250
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] .. scan_inputs.sdc]
