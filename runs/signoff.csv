name,figure,value
mau,bench_bank_hit_latency_cycles,6
mau,bench_bank_requests_per_clock,4
mau,bench_partition_lookups_per_clock,4
mau,cell_area_um2,10433.4
mau,core_area_um2,180992
mau,die_area_um2,184764
mau,excepted_endpoints,52
mau,exceptions,6
mau,hold_slack_ns,0.001789
mau,max_delays_ns,0.6667
mau,period_ns,0.6667
mau,power_mw,582.784
mau,setup_slack_ns,0.001113
mau,synth_cells,35299
mau,timed_endpoints,50014
mau,wire_length_um,1.28199e+06
mau_tp,bench_cycles,4371
mau_tp,bench_lookups_per_clock,4
mau_tp,bench_miss_lookups_per_clock,4
mau_tp,bench_miss_requests_per_clock,1
mau_tp,cell_area_um2,12923.2
mau_tp,core_area_um2,27661.2
mau_tp,die_area_um2,29116.8
mau_tp,excepted_endpoints,7432
mau_tp,exceptions,12
mau_tp,hold_slack_ns,0.006578
mau_tp,max_delays_ns,0.6667
mau_tp,period_ns,0.6667
mau_tp,power_mw,95.6093
mau_tp,setup_slack_ns,0.01003
mau_tp,synth_cells,77089
mau_tp,timed_endpoints,57288
mau_tp,wire_length_um,639116
