name,figure,value
hpe_part,bench_frame_cycles,9216
hpe_part,bench_latency_cycles,2468
hpe_part,bench_power_from_ns,212752
hpe_part,bench_power_to_ns,524930
hpe_part,cell_area_um2,523175
hpe_part,core_area_um2,1.59348e+06
hpe_part,die_area_um2,1.63693e+06
hpe_part,excepted_endpoints,2692
hpe_part,exceptions,6
hpe_part,hold_slack_ns,0.125837
hpe_part,max_delays_ns,48.47
hpe_part,period_ns,8.47
hpe_part,power_mw,26.7464
hpe_part,setup_slack_ns,1.2227
hpe_part,synth_cells,22329
hpe_part,timed_endpoints,33713
hpe_part,wire_length_um,1.48296e+06
hpe_top,bench_frame_cycles,9216
hpe_top,bench_latency_cycles,2468
hpe_top,bench_power_from_ns,212752
hpe_top,bench_power_to_ns,524930
hpe_top,cell_area_um2,310527
hpe_top,core_area_um2,8.31947e+06
hpe_top,die_area_um2,8.60528e+06
hpe_top,excepted_endpoints,5320
hpe_top,exceptions,16
hpe_top,hold_slack_ns,0.104929
hpe_top,max_delays_ns,118.47
hpe_top,period_ns,8.47
hpe_top,power_mw,119.682
hpe_top,setup_slack_ns,0.773261
hpe_top,synth_cells,12489
hpe_top,timed_endpoints,22046
hpe_top,wire_length_um,2.50456e+06
hpe_top_eco1,bench_frame_cycles,9216
hpe_top_eco1,bench_latency_cycles,2343
hpe_top_eco1,bench_power_from_ns,203045
hpe_top_eco1,bench_power_to_ns,515224
hpe_top_eco1,cell_area_um2,468142
hpe_top_eco1,core_area_um2,8.51092e+06
hpe_top_eco1,die_area_um2,8.79811e+06
hpe_top_eco1,excepted_endpoints,9568
hpe_top_eco1,exceptions,16
hpe_top_eco1,hold_slack_ns,0.041774
hpe_top_eco1,max_delays_ns,118.47
hpe_top_eco1,period_ns,8.47
hpe_top_eco1,power_mw,135.399
hpe_top_eco1,setup_slack_ns,0.236019
hpe_top_eco1,synth_cells,20636
hpe_top_eco1,timed_endpoints,33644
hpe_top_eco1,wire_length_um,2.69956e+06
