# fc_partition flow mode

set sdc_mode flow
source constraints/fc_partition/partition.sdc
