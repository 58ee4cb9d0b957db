name,figure,value
stk,bench_butt_cycles_excess,0
stk,bench_cycles_per_segment,2
stk,bench_cycles_per_segment_overall,2.583
stk,bench_dash_cycles_excess,-0.06
stk,bench_join_latency_cycles,23
stk,bench_round_cycles_excess,-0.184
stk,cell_area_um2,970974
stk,core_area_um2,6.15961e+06
stk,die_area_um2,6.48504e+06
stk,excepted_endpoints,294
stk,exceptions,9
stk,hold_slack_ns,0.036526
stk,max_delays_ns,12.5
stk,period_ns,12.5
stk,power_mw,155.102
stk,setup_slack_ns,-0.585247
stk,synth_cells,123002
stk,timed_endpoints,48788
stk,wire_length_um,4.86845e+06
