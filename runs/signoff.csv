name,figure,value
fc_partition,bench_bist_cycles,3509
fc_partition,bench_update_rate,8
fc_partition,cell_area_um2,6768.95
fc_partition,core_area_um2,18298.5
fc_partition,die_area_um2,18888.4
fc_partition,excepted_endpoints,26
fc_partition,exceptions,2
fc_partition,hold_slack_ns,0.004864
fc_partition,period_ns,0.909
fc_partition,power_mw,34.8248
fc_partition,setup_slack_ns,0.007513
fc_partition,synth_cells,38660
fc_partition,timed_endpoints,54127
fc_partition,wire_length_um,340552
tomah_fc,bench_bist_cycles,3509
tomah_fc,bench_update_rate,8
tomah_fc,cell_area_um2,3415
tomah_fc,core_area_um2,96250.8
tomah_fc,die_area_um2,96250.8
tomah_fc,excepted_endpoints,1472
tomah_fc,exceptions,11
tomah_fc,hold_slack_ns,0.00658
tomah_fc,max_delays_ns,12.409
tomah_fc,period_ns,0.909
tomah_fc,power_mw,144.894
tomah_fc,setup_slack_ns,0.016741
tomah_fc,synth_cells,15028
tomah_fc,timed_endpoints,37888
tomah_fc,wire_length_um,246532
