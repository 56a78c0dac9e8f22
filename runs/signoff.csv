name,figure,value
upmixer-a,bench_butterfly_lanes,2
upmixer-a,bench_pair_hop_cycles,5295
upmixer-a,cell_area_um2,14551.4
upmixer-a,core_area_um2,35021.4
upmixer-a,die_area_um2,36679.8
upmixer-a,excepted_endpoints,8
upmixer-a,exceptions,6
upmixer-a,hold_slack_ns,0.006682
upmixer-a,max_delays_ns,0.888
upmixer-a,period_ns,0.888
upmixer-a,power_mw,156.338
upmixer-a,setup_slack_ns,0.02467
upmixer-a,synth_cells,91230
upmixer-a,timed_endpoints,63580
upmixer-a,wire_length_um,623961
upmixer-b,bench_butterfly_lanes,2
upmixer-b,bench_pair_hop_cycles,5295
upmixer-b,cell_area_um2,14712.2
upmixer-b,core_area_um2,35021.4
upmixer-b,die_area_um2,36679.8
upmixer-b,excepted_endpoints,8
upmixer-b,exceptions,6
upmixer-b,hold_slack_ns,0.005031
upmixer-b,max_delays_ns,0.888
upmixer-b,period_ns,0.888
upmixer-b,power_mw,157.13
upmixer-b,setup_slack_ns,0.035839
upmixer-b,synth_cells,90975
upmixer-b,timed_endpoints,63778
upmixer-b,wire_length_um,616741
