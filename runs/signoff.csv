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
laager_bie,cell_area_um2,15427
laager_bie,core_area_um2,47636.3
laager_bie,die_area_um2,51311.9
laager_bie,excepted_endpoints,328
laager_bie,exceptions,14
laager_bie,hold_slack_ns,0.00384
laager_bie,max_delays_ns,13.25
laager_bie,period_ns,1.25
laager_bie,power_mw,64.9934
laager_bie,setup_slack_ns,0.012771
laager_bie,synth_cells,89523
laager_bie,timed_endpoints,67192
laager_bie,wire_length_um,1.07557e+06
