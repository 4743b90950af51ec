name,figure,value
riu,bench_alarm_cycles,3
riu,bench_batch_cycles,4536
riu,bench_scatter_ids_per_cycle,4
riu,cell_area_um2,3873.09
riu,core_area_um2,188755
riu,die_area_um2,189043
riu,excepted_endpoints,824
riu,exceptions,25
riu,hold_slack_ns,0.012612
riu,max_delays_ns,8
riu,period_ns,1
riu,power_mw,229.323
riu,setup_slack_ns,0.053082
riu,synth_cells,16744
riu,timed_endpoints,22761
riu,wire_length_um,654545
riu_eco1,bench_alarm_cycles,3
riu_eco1,bench_batch_cycles,4536
riu_eco1,bench_scatter_ids_per_cycle,4
riu_eco1,bench_throttle_release_cycles,258
riu_eco1,cell_area_um2,3900.51
riu_eco1,core_area_um2,188755
riu_eco1,die_area_um2,189043
riu_eco1,excepted_endpoints,920
riu_eco1,exceptions,25
riu_eco1,hold_slack_ns,0.011545
riu_eco1,max_delays_ns,8
riu_eco1,period_ns,1
riu_eco1,power_mw,229.364
riu_eco1,setup_slack_ns,0.051322
riu_eco1,synth_cells,16779
riu_eco1,timed_endpoints,22889
riu_eco1,wire_length_um,659210
riu_slice,bench_alarm_cycles,3
riu_slice,bench_batch_cycles,4536
riu_slice,bench_scatter_ids_per_cycle,4
riu_slice,cell_area_um2,3417.99
riu_slice,core_area_um2,21483.9
riu_slice,die_area_um2,22132.4
riu_slice,excepted_endpoints,0
riu_slice,exceptions,4
riu_slice,hold_slack_ns,0.007076
riu_slice,period_ns,1
riu_slice,power_mw,44.4894
riu_slice,setup_slack_ns,0.043196
riu_slice,synth_cells,18511
riu_slice,timed_endpoints,19096
riu_slice,wire_length_um,208610
