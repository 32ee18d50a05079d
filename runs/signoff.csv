name,figure,value
edp_unpacker,bench_pixels_per_kcycle,4000
edp_unpacker,cell_area_um2,1.2085e+06
edp_unpacker,core_area_um2,3.169e+06
edp_unpacker,die_area_um2,3.25194e+06
edp_unpacker,excepted_endpoints,16200
edp_unpacker,exceptions,40
edp_unpacker,hold_slack_ns,0.050974
edp_unpacker,max_delays_ns,7.4
edp_unpacker,period_ns,7.407
edp_unpacker,power_mw,68.1815
edp_unpacker,setup_slack_ns,-0.400125
edp_unpacker,synth_cells,53850
edp_unpacker,timed_endpoints,47431
edp_unpacker,wire_length_um,5.86995e+06
