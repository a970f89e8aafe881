# Exception on a port that the partition lacks

set_false_path -hold -from [get_ports lane2_valid]
