name,figure,value
riu,bench_alarm_cycles,3
riu,bench_batch_cycles,4536
riu,bench_scatter_ids_per_cycle,4
riu,bench_throttle_release_cycles,258
riu,cell_area_um2,4020.36
riu,core_area_um2,188755
riu,die_area_um2,189043
riu,excepted_endpoints,918
riu,exceptions,25
riu,hold_slack_ns,0.012429
riu,max_delays_ns,8
riu,period_ns,1
riu,power_mw,230.609
riu,setup_slack_ns,0.115151
riu,synth_cells,17259
riu,timed_endpoints,23043
riu,wire_length_um,606404
riu_1g2,bench_alarm_cycles,3
riu_1g2,bench_batch_cycles,4536
riu_1g2,bench_scatter_ids_per_cycle,4
riu_1g2,bench_throttle_release_cycles,258
riu_1g2,cell_area_um2,4020.36
riu_1g2,core_area_um2,188755
riu_1g2,die_area_um2,189043
riu_1g2,excepted_endpoints,918
riu_1g2,exceptions,25
riu_1g2,hold_slack_ns,0.012429
riu_1g2,max_delays_ns,8.833
riu_1g2,period_ns,0.833
riu_1g2,power_mw,274.722
riu_1g2,setup_slack_ns,0.031451
riu_1g2,synth_cells,17259
riu_1g2,timed_endpoints,23043
riu_1g2,wire_length_um,606404
riu_slice,bench_alarm_cycles,3
riu_slice,bench_batch_cycles,4536
riu_slice,bench_scatter_ids_per_cycle,4
riu_slice,bench_throttle_release_cycles,258
riu_slice,cell_area_um2,3458.11
riu_slice,core_area_um2,21483.9
riu_slice,die_area_um2,22132.4
riu_slice,excepted_endpoints,0
riu_slice,exceptions,4
riu_slice,hold_slack_ns,0.008272
riu_slice,period_ns,1
riu_slice,power_mw,44.7524
riu_slice,setup_slack_ns,0.191073
riu_slice,synth_cells,18639
riu_slice,timed_endpoints,19096
riu_slice,wire_length_um,206759
riu_slice_1g2,bench_alarm_cycles,3
riu_slice_1g2,bench_batch_cycles,4536
riu_slice_1g2,bench_scatter_ids_per_cycle,4
riu_slice_1g2,bench_throttle_release_cycles,258
riu_slice_1g2,cell_area_um2,3458.11
riu_slice_1g2,core_area_um2,21483.9
riu_slice_1g2,die_area_um2,22132.4
riu_slice_1g2,excepted_endpoints,0
riu_slice_1g2,exceptions,4
riu_slice_1g2,hold_slack_ns,0.008272
riu_slice_1g2,period_ns,0.833
riu_slice_1g2,power_mw,53.403
riu_slice_1g2,setup_slack_ns,0.024073
riu_slice_1g2,synth_cells,18639
riu_slice_1g2,timed_endpoints,19096
riu_slice_1g2,wire_length_um,206759
