name,figure,value
svc,bench_hit_latency_cycles,17
svc,bench_sustained_cycles,38745
svc,cell_area_um2,1.04204e+06
svc,core_area_um2,3.01417e+06
svc,die_area_um2,3.09143e+06
svc,excepted_endpoints,12876
svc,exceptions,8
svc,hit_latency_spread,0
svc,hold_slack_ns,0.060139
svc,max_delays_ns,34
svc,period_ns,6.734
svc,power_mw,64.7031
svc,setup_slack_ns,0.276654
svc,synth_cells,51892
svc,timed_endpoints,43191
svc,wire_length_um,4.60904e+06
svc-eco,bench_hit_latency_cycles,17
svc-eco,bench_sustained_cycles,38745
svc-eco,cell_area_um2,1.04204e+06
svc-eco,core_area_um2,3.01417e+06
svc-eco,die_area_um2,3.09143e+06
svc-eco,excepted_endpoints,12878
svc-eco,exceptions,8
svc-eco,hit_latency_spread,0
svc-eco,hold_slack_ns,0.060139
svc-eco,max_delays_ns,34
svc-eco,period_ns,6.734
svc-eco,power_mw,64.7125
svc-eco,setup_slack_ns,0.276614
svc-eco,synth_cells,51900
svc-eco,timed_endpoints,43197
svc-eco,wire_length_um,4.60989e+06
