name,figure,value
mau,bench_bank_hit_latency_cycles,6
mau,bench_bank_requests_per_clock,4
mau,bench_partition_lookups_per_clock,4
mau,cell_area_um2,10290.4
mau,core_area_um2,180992
mau,die_area_um2,184764
mau,excepted_endpoints,52
mau,exceptions,6
mau,hold_slack_ns,0.002527
mau,max_delays_ns,0.6667
mau,period_ns,0.6667
mau,power_mw,579.237
mau,setup_slack_ns,0.011827
mau,synth_cells,35613
mau,timed_endpoints,49446
mau,wire_length_um,1.23381e+06
mau_tp,bench_cycles,4371
mau_tp,bench_lookups_per_clock,4
mau_tp,bench_miss_lookups_per_clock,4
mau_tp,bench_miss_requests_per_clock,1
mau_tp,cell_area_um2,12786.5
mau_tp,core_area_um2,27661.2
mau_tp,die_area_um2,29116.8
mau_tp,excepted_endpoints,7432
mau_tp,exceptions,12
mau_tp,hold_slack_ns,0.006221
mau_tp,max_delays_ns,0.6667
mau_tp,period_ns,0.6667
mau_tp,power_mw,95.0155
mau_tp,setup_slack_ns,0.004616
mau_tp,synth_cells,76433
mau_tp,timed_endpoints,57134
mau_tp,wire_length_um,639447
