name,figure,value
stk,bench_behind_cycles_excess,0
stk,bench_butt_cycles_excess,0
stk,bench_cycles_per_segment,2
stk,bench_cycles_per_segment_overall,2.583
stk,bench_dash_cycles_excess,-0.077
stk,bench_join_latency_cycles,24
stk,bench_round_cycles_excess,-0.184
stk,cell_area_um2,1.01853e+06
stk,core_area_um2,6.15961e+06
stk,die_area_um2,6.48504e+06
stk,excepted_endpoints,298
stk,exceptions,9
stk,hold_slack_ns,0.077076
stk,max_delays_ns,12.5
stk,period_ns,12.5
stk,power_mw,153.808
stk,setup_slack_ns,-1.03774
stk,synth_cells,122193
stk,timed_endpoints,52826
stk,wire_length_um,4.88546e+06
