name,figure,value
mau,bench_bank_hit_latency_cycles,6
mau,bench_bank_requests_per_clock,4
mau,bench_partition_lookups_per_clock,4
mau,cell_area_um2,10635.9
mau,core_area_um2,180992
mau,die_area_um2,184764
mau,excepted_endpoints,52
mau,exceptions,6
mau,hold_slack_ns,0.002128
mau,max_delays_ns,0.6667
mau,period_ns,0.6667
mau,power_mw,581.518
mau,setup_slack_ns,-0.003839
mau,synth_cells,35717
mau,timed_endpoints,50034
mau,wire_length_um,1.28121e+06
mau_tp,bench_cycles,4371
mau_tp,bench_lookups_per_clock,4
mau_tp,bench_miss_lookups_per_clock,4
mau_tp,bench_miss_requests_per_clock,1
mau_tp,cell_area_um2,12843.9
mau_tp,core_area_um2,27661.2
mau_tp,die_area_um2,29116.8
mau_tp,hold_slack_ns,0.006214
mau_tp,period_ns,0.6667
mau_tp,power_mw,95.2926
mau_tp,setup_slack_ns,0.006101
mau_tp,synth_cells,77089
mau_tp,wire_length_um,653720
