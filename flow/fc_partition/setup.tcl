# fc_partition settings

set top_module fc_partition
set flow_sdc constraints/fc_partition/flow.sdc

# Synthesis
# Map for a delay well inside the period, because ABC sees neither wires,
# derates nor uncertainty.
set abc_delay_target_ps 650
set clock_gate_cell ICGx1_ASAP7_75t_R
# Gate only enables that hold four flops or more, because below that the
# gate costs more area than the enable muxes that it saves.
set clock_gate_min_flops 4
set kept_modules {fc_bank* fc_frontier* fc_scatter* fc_lane_fifo* fc_scanner* fc_compactor* fc_queue* fc_mbist_engine* fc_partition_maint*}
