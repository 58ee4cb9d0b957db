name,figure,value
stk,bench_butt_cycles_excess,0
stk,bench_cycles_per_segment,2
stk,bench_cycles_per_segment_overall,2.583
stk,bench_dash_cycles_excess,-0.06
stk,bench_join_latency_cycles,23
stk,bench_round_cycles_excess,-0.184
stk,cell_area_um2,1.04978e+06
stk,core_area_um2,6.15961e+06
stk,die_area_um2,6.48504e+06
stk,excepted_endpoints,300
stk,exceptions,9
stk,hold_slack_ns,-0.160653
stk,max_delays_ns,12.5
stk,period_ns,12.5
stk,power_mw,161.141
stk,setup_slack_ns,-0.792046
stk,synth_cells,130779
stk,timed_endpoints,49306
stk,wire_length_um,5.12621e+06
