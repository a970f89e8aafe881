# fc_partition shift mode

set sdc_mode shift
source constraints/fc_partition/partition.sdc
