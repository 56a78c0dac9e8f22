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
