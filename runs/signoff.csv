name,figure,value
ct_slice,bench_cycles_per_kop,2000
ct_slice,bench_fairness_deviation_pct,12
ct_slice,bench_hit_latency_cycles,6
ct_slice,cell_area_um2,5142.07
ct_slice,core_area_um2,50266.4
ct_slice,die_area_um2,52262.2
ct_slice,excepted_endpoints,352
ct_slice,exceptions,20
ct_slice,hold_slack_ns,0.005731
ct_slice,max_delays_ns,1
ct_slice,period_ns,1
ct_slice,power_mw,174.474
ct_slice,setup_slack_ns,0.070993
ct_slice,synth_cells,25217
ct_slice,timed_endpoints,28924
ct_slice,wire_length_um,516447
