name,figure,value
svc,bench_hit_latency_cycles,17
svc,bench_sustained_cycles,38745
svc,cell_area_um2,1.05528e+06
svc,core_area_um2,3.01417e+06
svc,die_area_um2,3.09143e+06
svc,excepted_endpoints,12924
svc,exceptions,8
svc,hit_latency_spread,0
svc,hold_slack_ns,0.062954
svc,max_delays_ns,33.3
svc,period_ns,6.734
svc,power_mw,65.6162
svc,setup_slack_ns,0.077452
svc,synth_cells,53882
svc,timed_endpoints,43403
svc,wire_length_um,4.45605e+06
