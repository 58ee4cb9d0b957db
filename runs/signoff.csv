name,figure,value
stk,bench_cycles_per_segment,2
stk,bench_cycles_per_segment_overall,2.583
stk,bench_join_latency_cycles,23
stk,bench_round_cycles_excess,2
stk,cell_area_um2,790438
stk,core_area_um2,6.15961e+06
stk,die_area_um2,6.48504e+06
stk,excepted_endpoints,290
stk,exceptions,9
stk,hold_slack_ns,0.024083
stk,max_delays_ns,12.5
stk,period_ns,12.5
stk,power_mw,126.457
stk,setup_slack_ns,0.120627
stk,synth_cells,105546
stk,timed_endpoints,45192
stk,wire_length_um,4.07408e+06
