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
upmixer-b,cell_area_um2,14662.1
upmixer-b,core_area_um2,35021.4
upmixer-b,die_area_um2,36679.8
upmixer-b,excepted_endpoints,8
upmixer-b,exceptions,6
upmixer-b,hold_slack_ns,0.005348
upmixer-b,max_delays_ns,0.888
upmixer-b,period_ns,0.888
upmixer-b,power_mw,156.595
upmixer-b,setup_slack_ns,0.025981
upmixer-b,synth_cells,91403
upmixer-b,timed_endpoints,63942
upmixer-b,wire_length_um,625405
upmixer-a1,bench_butterfly_lanes,2
upmixer-a1,bench_pair_hop_cycles,5295
upmixer-a1,cell_area_um2,14659.7
upmixer-a1,core_area_um2,35021.4
upmixer-a1,die_area_um2,36679.8
upmixer-a1,excepted_endpoints,8
upmixer-a1,exceptions,6
upmixer-a1,hold_slack_ns,0.007175
upmixer-a1,max_delays_ns,0.888
upmixer-a1,period_ns,0.888
upmixer-a1,power_mw,156.559
upmixer-a1,setup_slack_ns,0.033039
upmixer-a1,synth_cells,91135
upmixer-a1,timed_endpoints,63744
upmixer-a1,wire_length_um,618225
upmixer-b1,bench_butterfly_lanes,2
upmixer-b1,bench_pair_hop_cycles,5295
upmixer-b1,cell_area_um2,14662.1
upmixer-b1,core_area_um2,35021.4
upmixer-b1,die_area_um2,36679.8
upmixer-b1,excepted_endpoints,8
upmixer-b1,exceptions,6
upmixer-b1,hold_slack_ns,0.005348
upmixer-b1,max_delays_ns,0.888
upmixer-b1,period_ns,0.888
upmixer-b1,power_mw,156.6
upmixer-b1,setup_slack_ns,0.007968
upmixer-b1,synth_cells,90677
upmixer-b1,timed_endpoints,63942
upmixer-b1,wire_length_um,625640
trialtop-a1,bench_butterfly_lanes,2
trialtop-a1,bench_pair_hop_cycles,5295
trialtop-a1,cell_area_um2,35.0212
trialtop-a1,core_area_um2,43240.8
trialtop-a1,die_area_um2,43696.3
trialtop-a1,excepted_endpoints,8
trialtop-a1,exceptions,8
trialtop-a1,hold_slack_ns,0.0254
trialtop-a1,max_delays_ns,1.27596
trialtop-a1,period_ns,0.888
trialtop-a1,power_mw,156.591
trialtop-a1,setup_slack_ns,0.033914
trialtop-a1,synth_cells,64
trialtop-a1,timed_endpoints,828
trialtop-a1,wire_length_um,14619.2
trialtop-b1,bench_butterfly_lanes,2
trialtop-b1,bench_pair_hop_cycles,5295
trialtop-b1,cell_area_um2,35.0212
trialtop-b1,core_area_um2,43240.8
trialtop-b1,die_area_um2,43696.3
trialtop-b1,excepted_endpoints,8
trialtop-b1,exceptions,8
trialtop-b1,hold_slack_ns,0.024846
trialtop-b1,max_delays_ns,1.28162
trialtop-b1,period_ns,0.888
trialtop-b1,power_mw,156.214
trialtop-b1,setup_slack_ns,0.034903
trialtop-b1,synth_cells,64
trialtop-b1,timed_endpoints,828
trialtop-b1,wire_length_um,14619.2
