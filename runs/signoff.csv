name,figure,value
dcmp_tile,bench_cycles,1860
dcmp_tile,bench_dense_end_ns,1072.9
dcmp_tile,bench_dense_start_ns,274.1
dcmp_tile,bench_dense_values_per_cycle,64
dcmp_tile,bench_idle_end_ns,2627.3
dcmp_tile,bench_idle_start_ns,128.3
dcmp_tile,bench_rate_busy_values_per_cycle,64
dcmp_tile,bench_rate_head_values_per_cycle,64
dcmp_tile,bench_rate_pair_values_per_cycle,64
dcmp_tile,bench_rate_refill_values_per_cycle,64
dcmp_tile,bench_rate_solo_values_per_cycle,64
dcmp_tile,bench_rate_tail_values_per_cycle,64
dcmp_tile,bench_rate_unread_values_per_cycle,64
dcmp_tile,bench_shift_end_ns,3010
dcmp_tile,bench_shift_start_ns,10
dcmp_tile,bench_uneven_end_ns,1069.6
dcmp_tile,bench_uneven_start_ns,270.7
dcmp_tile,bench_uneven_values_per_cycle,64
dcmp_tile,bench_values_per_cycle,64
dcmp_tile,bench_workload_end_ns,1068.7
dcmp_tile,bench_workload_start_ns,269.9
dcmp_tile,cell_area_um2,10096.9
dcmp_tile,core_area_um2,12280
dcmp_tile,die_area_um2,12765.4
dcmp_tile,excepted_endpoints,0
dcmp_tile,exceptions,2
dcmp_tile,hold_slack_ns,0.003577
dcmp_tile,period_ns,0.833
dcmp_tile,power_mw,16.1751
dcmp_tile,setup_slack_ns,0.010055
dcmp_tile,synth_cells,63770
dcmp_tile,timed_endpoints,48002
dcmp_tile,wire_length_um,346138
dcmp_tile_idle,power_mw,1.42543
dcmp_tile_shift,power_mw,8.63931
dcmp_top,bench_cycles,1860
dcmp_top,bench_idle_end_ns,2627.3
dcmp_top,bench_idle_start_ns,128.3
dcmp_top,bench_shift_end_ns,3010
dcmp_top,bench_shift_start_ns,10
dcmp_top,bench_uneven_end_ns,1065.4
dcmp_top,bench_uneven_start_ns,266.6
dcmp_top,bench_uneven_values_per_cycle,64
dcmp_top,bench_values_per_cycle,64
dcmp_top,bench_workload_end_ns,1064.6
dcmp_top,bench_workload_start_ns,265.7
dcmp_top,cell_area_um2,11144.3
dcmp_top,core_area_um2,192307
dcmp_top,die_area_um2,194301
dcmp_top,excepted_endpoints,158
dcmp_top,exceptions,10
dcmp_top,hold_slack_ns,-0.551129
dcmp_top,max_delays_ns,0.833
dcmp_top,period_ns,0.833
dcmp_top,power_mw,293.687
dcmp_top,setup_slack_ns,-0.176792
dcmp_top,synth_cells,38626
dcmp_top,timed_endpoints,61619
dcmp_top,wire_length_um,1.58996e+06
