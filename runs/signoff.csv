name,figure,value
fc_partition,bench_bist_cycles,3113
fc_partition,bench_update_rate,8
fc_partition,cell_area_um2,7247.72
fc_partition,core_area_um2,16814.8
fc_partition,die_area_um2,17382.4
fc_partition,excepted_endpoints,0
fc_partition,exceptions,1
fc_partition,hold_slack_ns,-0.00879
fc_partition,period_ns,0.909
fc_partition,power_mw,34.8972
fc_partition,setup_slack_ns,-0.089861
fc_partition,synth_cells,39497
fc_partition,timed_endpoints,54921
fc_partition,wire_length_um,345737
