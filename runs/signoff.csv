name,figure,value
laager_bie,bench_accel_rate_pct,100
laager_bie,bench_bi_busy_max,30
laager_bie,bench_bi_depth,32
laager_bie,bench_bi_live_max,22
laager_bie,bench_dirty_rate_pct,100
laager_bie,bench_host_rate_pct,100
laager_bie,bench_miss_latency_cycles,6
laager_bie,bench_ndr_messages_per_cycle,1.25
laager_bie,bench_ndr_occupancy_pct,62.5
laager_bie,bench_rr_latency_cycles,1
laager_bie,bench_single_bank_host_rate_pct,50
laager_bie,bench_slow_host_bi_live_max,32
laager_bie,bench_slow_host_rate_pct,47.9
laager_bie,bench_waiting_bank_host_rate_pct,100
laager_bie,bench_workload_window_end_ns,13314.4
laager_bie,bench_workload_window_start_ns,10814.4
laager_bie,cell_area_um2,14213
laager_bie,core_area_um2,45651.8
laager_bie,die_area_um2,49244.8
laager_bie,excepted_endpoints,328
laager_bie,exceptions,14
laager_bie,hold_slack_ns,0.001768
laager_bie,max_delays_ns,13.25
laager_bie,period_ns,1.25
laager_bie,power_mw,63.4464
laager_bie,setup_slack_ns,0.002009
laager_bie,synth_cells,80597
laager_bie,timed_endpoints,62916
laager_bie,wire_length_um,1.03705e+06
