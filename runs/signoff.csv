name,figure,value
hawkmoth_ec,bench_cycles_per_sample,10
hawkmoth_ec,bench_estimate_cycles,330414
hawkmoth_ec,bench_latency_cycles,4
hawkmoth_ec,cell_area_um2,979827
hawkmoth_ec,core_area_um2,4.27026e+06
hawkmoth_ec,die_area_um2,4.30992e+06
hawkmoth_ec,excepted_endpoints,27708
hawkmoth_ec,exceptions,8
hawkmoth_ec,hold_slack_ns,0.089316
hawkmoth_ec,max_delays_ns,8.695
hawkmoth_ec,period_ns,8.695
hawkmoth_ec,power_mw,46.2898
hawkmoth_ec,setup_slack_ns,0.949232
hawkmoth_ec,synth_cells,38736
hawkmoth_ec,timed_endpoints,80204
hawkmoth_ec,wire_length_um,3.60337e+06
hawkmoth_ec_eco1,bench_cycles_per_sample,10
hawkmoth_ec_eco1,bench_estimate_cycles,330414
hawkmoth_ec_eco1,bench_latency_cycles,4
hawkmoth_ec_eco1,cell_area_um2,979827
hawkmoth_ec_eco1,core_area_um2,4.27026e+06
hawkmoth_ec_eco1,die_area_um2,4.30992e+06
hawkmoth_ec_eco1,excepted_endpoints,27708
hawkmoth_ec_eco1,exceptions,8
hawkmoth_ec_eco1,hold_slack_ns,0.089318
hawkmoth_ec_eco1,max_delays_ns,8.695
hawkmoth_ec_eco1,period_ns,8.695
hawkmoth_ec_eco1,power_mw,46.2925
hawkmoth_ec_eco1,setup_slack_ns,0.949232
hawkmoth_ec_eco1,synth_cells,38731
hawkmoth_ec_eco1,timed_endpoints,80204
hawkmoth_ec_eco1,wire_length_um,3.60613e+06
hawkmoth_ec_lp,bench_cycles_per_sample,10
hawkmoth_ec_lp,bench_estimate_cycles,330414
hawkmoth_ec_lp,bench_latency_cycles,4
hawkmoth_ec_lp,cell_area_um2,970486
hawkmoth_ec_lp,core_area_um2,4.27026e+06
hawkmoth_ec_lp,die_area_um2,4.30992e+06
hawkmoth_ec_lp,excepted_endpoints,27708
hawkmoth_ec_lp,exceptions,8
hawkmoth_ec_lp,hold_slack_ns,0.070779
hawkmoth_ec_lp,max_delays_ns,8.695
hawkmoth_ec_lp,period_ns,8.695
hawkmoth_ec_lp,power_mw,33.8363
hawkmoth_ec_lp,setup_slack_ns,0.976526
hawkmoth_ec_lp,synth_cells,36670
hawkmoth_ec_lp,timed_endpoints,80744
hawkmoth_ec_lp,wire_length_um,3.48299e+06
hawkmoth_ec_narrow,bench_cycles_per_sample,10
hawkmoth_ec_narrow,bench_estimate_cycles,330414
hawkmoth_ec_narrow,bench_latency_cycles,4
hawkmoth_ec_narrow,cell_area_um2,981338
hawkmoth_ec_narrow,core_area_um2,3.96457e+06
hawkmoth_ec_narrow,die_area_um2,4.00268e+06
hawkmoth_ec_narrow,excepted_endpoints,27708
hawkmoth_ec_narrow,exceptions,8
hawkmoth_ec_narrow,hold_slack_ns,0.085255
hawkmoth_ec_narrow,max_delays_ns,8.695
hawkmoth_ec_narrow,period_ns,8.695
hawkmoth_ec_narrow,power_mw,45.9701
hawkmoth_ec_narrow,setup_slack_ns,0.898519
hawkmoth_ec_narrow,synth_cells,38736
hawkmoth_ec_narrow,timed_endpoints,80204
hawkmoth_ec_narrow,wire_length_um,3.87634e+06
hawkmoth_ec_narrow_eco1,bench_cycles_per_sample,10
hawkmoth_ec_narrow_eco1,bench_estimate_cycles,330414
hawkmoth_ec_narrow_eco1,bench_latency_cycles,4
hawkmoth_ec_narrow_eco1,cell_area_um2,981338
hawkmoth_ec_narrow_eco1,core_area_um2,3.96457e+06
hawkmoth_ec_narrow_eco1,die_area_um2,4.00268e+06
hawkmoth_ec_narrow_eco1,excepted_endpoints,27708
hawkmoth_ec_narrow_eco1,exceptions,8
hawkmoth_ec_narrow_eco1,hold_slack_ns,0.085258
hawkmoth_ec_narrow_eco1,max_delays_ns,8.695
hawkmoth_ec_narrow_eco1,period_ns,8.695
hawkmoth_ec_narrow_eco1,power_mw,45.9723
hawkmoth_ec_narrow_eco1,setup_slack_ns,0.898521
hawkmoth_ec_narrow_eco1,synth_cells,38731
hawkmoth_ec_narrow_eco1,timed_endpoints,80204
hawkmoth_ec_narrow_eco1,wire_length_um,3.87933e+06
hawkmoth_ec_narrow_lp,bench_cycles_per_sample,10
hawkmoth_ec_narrow_lp,bench_estimate_cycles,330414
hawkmoth_ec_narrow_lp,bench_latency_cycles,4
hawkmoth_ec_narrow_lp,cell_area_um2,981200
hawkmoth_ec_narrow_lp,core_area_um2,3.96457e+06
hawkmoth_ec_narrow_lp,die_area_um2,4.00268e+06
hawkmoth_ec_narrow_lp,excepted_endpoints,27708
hawkmoth_ec_narrow_lp,exceptions,8
hawkmoth_ec_narrow_lp,hold_slack_ns,0.09893
hawkmoth_ec_narrow_lp,max_delays_ns,8.695
hawkmoth_ec_narrow_lp,period_ns,8.695
hawkmoth_ec_narrow_lp,power_mw,34.4553
hawkmoth_ec_narrow_lp,setup_slack_ns,0.964659
hawkmoth_ec_narrow_lp,synth_cells,36670
hawkmoth_ec_narrow_lp,timed_endpoints,80744
hawkmoth_ec_narrow_lp,wire_length_um,3.82432e+06
