name,figure,value
ct_slice-frozen,bench_cycles_per_kop,2000
ct_slice-frozen,bench_fairness_deviation_pct,12
ct_slice-frozen,bench_hit_latency_cycles,6
ct_slice-frozen,cell_area_um2,5142.07
ct_slice-frozen,core_area_um2,50266.4
ct_slice-frozen,die_area_um2,52262.2
ct_slice-frozen,excepted_endpoints,352
ct_slice-frozen,exceptions,20
ct_slice-frozen,hold_slack_ns,0.005731
ct_slice-frozen,max_delays_ns,1
ct_slice-frozen,period_ns,1
ct_slice-frozen,power_mw,174.474
ct_slice-frozen,setup_slack_ns,0.070993
ct_slice-frozen,synth_cells,25217
ct_slice-frozen,timed_endpoints,28924
ct_slice-frozen,wire_length_um,516447
