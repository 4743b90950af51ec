name,figure,value
riu,bench_alarm_cycles,3
riu,bench_batch_cycles,4536
riu,bench_scatter_ids_per_cycle,4
riu,bench_throttle_release_cycles,258
riu,cell_area_um2,3937.33
riu,core_area_um2,188755
riu,die_area_um2,189043
riu,excepted_endpoints,920
riu,exceptions,25
riu,hold_slack_ns,0.013492
riu,max_delays_ns,8
riu,period_ns,1
riu,power_mw,229.501
riu,setup_slack_ns,0.051456
riu,synth_cells,16779
riu,timed_endpoints,22889
riu,wire_length_um,623932
riu_slice,bench_alarm_cycles,3
riu_slice,bench_batch_cycles,4536
riu_slice,bench_scatter_ids_per_cycle,4
riu_slice,bench_throttle_release_cycles,258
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
