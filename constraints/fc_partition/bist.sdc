# fc_partition bist mode

set sdc_mode bist
source constraints/fc_partition/partition.sdc
source constraints/scan_inputs.sdc
