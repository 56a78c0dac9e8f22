name,figure,value
upmixer-a,bench_butterfly_lanes,2
upmixer-a,bench_pair_hop_cycles,5295
upmixer-a,cell_area_um2,14659.7
upmixer-a,core_area_um2,35021.4
upmixer-a,die_area_um2,36679.8
upmixer-a,excepted_endpoints,8
upmixer-a,exceptions,6
upmixer-a,hold_slack_ns,0.007175
upmixer-a,max_delays_ns,0.888
upmixer-a,period_ns,0.888
upmixer-a,power_mw,156.556
upmixer-a,setup_slack_ns,0.033039
upmixer-a,synth_cells,91230
upmixer-a,timed_endpoints,63744
upmixer-a,wire_length_um,617991
upmixer-b,bench_butterfly_lanes,2
upmixer-b,bench_pair_hop_cycles,5295
upmixer-b,cell_area_um2,14661.3
upmixer-b,core_area_um2,35021.4
upmixer-b,die_area_um2,36679.8
upmixer-b,excepted_endpoints,8
upmixer-b,exceptions,6
upmixer-b,hold_slack_ns,0.006196
upmixer-b,max_delays_ns,0.888
upmixer-b,period_ns,0.888
upmixer-b,power_mw,156.177
upmixer-b,setup_slack_ns,0.024857
upmixer-b,synth_cells,90975
upmixer-b,timed_endpoints,63942
upmixer-b,wire_length_um,623244
