name,figure,value
fc_partition,bench_bist_cycles,3509
fc_partition,bench_update_rate,8
fc_partition,cell_area_um2,6718.49
fc_partition,core_area_um2,18298.5
fc_partition,die_area_um2,18888.4
fc_partition,excepted_endpoints,26
fc_partition,exceptions,2
fc_partition,hold_slack_ns,0.003593
fc_partition,period_ns,0.909
fc_partition,power_mw,34.7196
fc_partition,setup_slack_ns,0.007245
fc_partition,synth_cells,38660
fc_partition,timed_endpoints,54127
fc_partition,wire_length_um,332946
tomah_fc,bench_bist_cycles,3113
tomah_fc,bench_update_rate,8
tomah_fc,cell_area_um2,3318.76
tomah_fc,core_area_um2,96250.8
tomah_fc,die_area_um2,96250.8
tomah_fc,excepted_endpoints,1472
tomah_fc,exceptions,11
tomah_fc,hold_slack_ns,0.003128
tomah_fc,max_delays_ns,12.409
tomah_fc,period_ns,0.909
tomah_fc,power_mw,144.614
tomah_fc,setup_slack_ns,0.005846
tomah_fc,synth_cells,14392
tomah_fc,timed_endpoints,36388
tomah_fc,wire_length_um,240584
