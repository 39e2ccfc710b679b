name,figure,value
hawkmoth_ec,bench_cycles_per_sample,10
hawkmoth_ec,bench_estimate_cycles,330421
hawkmoth_ec,bench_latency_cycles,4
hawkmoth_ec,cell_area_um2,970027
hawkmoth_ec,core_area_um2,4.37598e+06
hawkmoth_ec,die_area_um2,4.42225e+06
hawkmoth_ec,excepted_endpoints,27662
hawkmoth_ec,exceptions,8
hawkmoth_ec,hold_slack_ns,0.082916
hawkmoth_ec,max_delays_ns,8.695
hawkmoth_ec,period_ns,8.695
hawkmoth_ec,power_mw,44.9239
hawkmoth_ec,setup_slack_ns,0.650888
hawkmoth_ec,synth_cells,38726
hawkmoth_ec,timed_endpoints,80198
hawkmoth_ec,wire_length_um,3.48127e+06
