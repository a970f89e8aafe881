# tomah_fc flow mode

set core_period 909
set fabric_period 2500
set scan_enable free
set test_enable free
set mbist_enable free
set edge_budget 360
set ahb_budget 1250
source [file join [file dirname [info script]] common.sdc]

# static test pins
# Time scan_en, test_mode and mbist_mode for hold only. The flow mode leaves them free so that repair buffers their
# nets, and they are static in the functional modes, while the shift mode times scan_en at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode mbist_mode}]
