# Floorplan stage

source [file join $flow_root flow $block floorplan.tcl]

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
