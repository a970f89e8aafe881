# fc_partition flow mode

set sdc_mode flow
source constraints/fc_partition/partition.sdc

# Static test pins
# Time scan_en, test_mode and mbist_mode for hold only. The flow mode leaves them free so that repair buffers their
# nets, and against the early clock of a clock gate their input budget would time them as if they changed every
# cycle. They are static in the functional modes, and the shift mode times scan_en at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode mbist_mode}]
