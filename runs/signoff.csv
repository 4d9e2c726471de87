name,figure,value
ct_slice-eco,bench_cycles_per_kop,2000
ct_slice-eco,bench_fairness_deviation_pct,12
ct_slice-eco,bench_hit_latency_cycles,6
ct_slice-eco,cell_area_um2,4869.85
ct_slice-eco,core_area_um2,50266.4
ct_slice-eco,die_area_um2,52262.2
ct_slice-eco,excepted_endpoints,352
ct_slice-eco,exceptions,20
ct_slice-eco,hold_slack_ns,0.007552
ct_slice-eco,max_delays_ns,1
ct_slice-eco,period_ns,1
ct_slice-eco,power_mw,174.372
ct_slice-eco,setup_slack_ns,0.039415
ct_slice-eco,synth_cells,25275
ct_slice-eco,timed_endpoints,28924
ct_slice-eco,wire_length_um,519303
ct_slice-frozen,bench_cycles_per_kop,2000
ct_slice-frozen,bench_fairness_deviation_pct,12
ct_slice-frozen,bench_hit_latency_cycles,6
ct_slice-frozen,cell_area_um2,4844.12
ct_slice-frozen,core_area_um2,50266.4
ct_slice-frozen,die_area_um2,52262.2
ct_slice-frozen,excepted_endpoints,352
ct_slice-frozen,exceptions,20
ct_slice-frozen,hold_slack_ns,0.007552
ct_slice-frozen,max_delays_ns,1
ct_slice-frozen,period_ns,1
ct_slice-frozen,power_mw,174.343
ct_slice-frozen,setup_slack_ns,0.080547
ct_slice-frozen,synth_cells,25217
ct_slice-frozen,timed_endpoints,28924
ct_slice-frozen,wire_length_um,517813
ct_slice_1g2,bench_cycles_per_kop,2000
ct_slice_1g2,bench_fairness_deviation_pct,12
ct_slice_1g2,bench_hit_latency_cycles,6
ct_slice_1g2,cell_area_um2,5007.59
ct_slice_1g2,core_area_um2,50266.4
ct_slice_1g2,die_area_um2,52262.2
ct_slice_1g2,excepted_endpoints,352
ct_slice_1g2,exceptions,20
ct_slice_1g2,hold_slack_ns,0.002031
ct_slice_1g2,max_delays_ns,0.833
ct_slice_1g2,period_ns,0.833
ct_slice_1g2,power_mw,208.327
ct_slice_1g2,setup_slack_ns,0.031357
ct_slice_1g2,synth_cells,25793
ct_slice_1g2,timed_endpoints,28984
ct_slice_1g2,wire_length_um,523262
ct_slice_1g2lp,bench_cycles_per_kop,2000
ct_slice_1g2lp,bench_fairness_deviation_pct,12
ct_slice_1g2lp,bench_hit_latency_cycles,6
ct_slice_1g2lp,cell_area_um2,5491
ct_slice_1g2lp,core_area_um2,50266.4
ct_slice_1g2lp,die_area_um2,52262.2
ct_slice_1g2lp,excepted_endpoints,352
ct_slice_1g2lp,exceptions,20
ct_slice_1g2lp,hold_slack_ns,0.01119
ct_slice_1g2lp,max_delays_ns,0.833
ct_slice_1g2lp,period_ns,0.833
ct_slice_1g2lp,power_mw,160.817
ct_slice_1g2lp,setup_slack_ns,0.031361
ct_slice_1g2lp,synth_cells,25896
ct_slice_1g2lp,timed_endpoints,29302
ct_slice_1g2lp,wire_length_um,531436
ct_slice_1g2s-base,bench_cycles_per_kop,2000
ct_slice_1g2s-base,bench_fairness_deviation_pct,12
ct_slice_1g2s-base,bench_hit_latency_cycles,6
ct_slice_1g2s-base,cell_area_um2,5426.43
ct_slice_1g2s-base,core_area_um2,50266.4
ct_slice_1g2s-base,die_area_um2,52262.2
ct_slice_1g2s-base,excepted_endpoints,352
ct_slice_1g2s-base,exceptions,20
ct_slice_1g2s-base,hold_slack_ns,0.008667
ct_slice_1g2s-base,max_delays_ns,0.833
ct_slice_1g2s-base,period_ns,0.833
ct_slice_1g2s-base,power_mw,209.193
ct_slice_1g2s-base,setup_slack_ns,0.019135
ct_slice_1g2s-base,synth_cells,25793
ct_slice_1g2s-base,timed_endpoints,29244
ct_slice_1g2s-base,wire_length_um,524950
ct_slice_1g2s-metal,bench_cycles_per_kop,2000
ct_slice_1g2s-metal,bench_fairness_deviation_pct,12
ct_slice_1g2s-metal,bench_hit_latency_cycles,6
ct_slice_1g2s-metal,cell_area_um2,5426.43
ct_slice_1g2s-metal,core_area_um2,50266.4
ct_slice_1g2s-metal,die_area_um2,52262.2
ct_slice_1g2s-metal,excepted_endpoints,352
ct_slice_1g2s-metal,exceptions,20
ct_slice_1g2s-metal,hold_slack_ns,0.008427
ct_slice_1g2s-metal,max_delays_ns,0.833
ct_slice_1g2s-metal,period_ns,0.833
ct_slice_1g2s-metal,power_mw,209.243
ct_slice_1g2s-metal,setup_slack_ns,0.019124
ct_slice_1g2s-metal,synth_cells,25663
ct_slice_1g2s-metal,timed_endpoints,29246
ct_slice_1g2s-metal,wire_length_um,528402
ct_slice_w8,bench_cycles_per_kop,2000
ct_slice_w8,bench_fairness_deviation_pct,3
ct_slice_w8,bench_hit_latency_cycles,6
ct_slice_w8,cell_area_um2,4702.43
ct_slice_w8,core_area_um2,41763.4
ct_slice_w8,die_area_um2,43584.1
ct_slice_w8,excepted_endpoints,352
ct_slice_w8,exceptions,20
ct_slice_w8,hold_slack_ns,0.014028
ct_slice_w8,max_delays_ns,0.833
ct_slice_w8,period_ns,0.833
ct_slice_w8,power_mw,130.648
ct_slice_w8,setup_slack_ns,0.032459
ct_slice_w8,synth_cells,22787
ct_slice_w8,timed_endpoints,25706
ct_slice_w8,wire_length_um,425177
