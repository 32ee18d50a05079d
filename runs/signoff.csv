name,figure,value
edp_unpacker,bench_pixels_per_kcycle,4000
edp_unpacker,cell_area_um2,1.20894e+06
edp_unpacker,core_area_um2,3.169e+06
edp_unpacker,die_area_um2,3.25194e+06
edp_unpacker,excepted_endpoints,16236
edp_unpacker,exceptions,42
edp_unpacker,hold_slack_ns,0.067462
edp_unpacker,max_delays_ns,7.4
edp_unpacker,multicycles,3
edp_unpacker,period_ns,7.407
edp_unpacker,power_mw,68.2437
edp_unpacker,setup_slack_ns,-0.059499
edp_unpacker,synth_cells,53850
edp_unpacker,timed_endpoints,47431
edp_unpacker,wire_length_um,5.87091e+06
