# fc_partition func mode

set sdc_mode func
source constraints/fc_partition/partition.sdc
source constraints/scan_inputs.sdc
