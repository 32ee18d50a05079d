name,figure,value
edp_unpacker,bench_pixels_per_kcycle,4000
edp_unpacker,cell_area_um2,1.23814e+06
edp_unpacker,core_area_um2,3.169e+06
edp_unpacker,die_area_um2,3.25194e+06
edp_unpacker,excepted_endpoints,16386
edp_unpacker,exceptions,42
edp_unpacker,hold_slack_ns,-0.037673
edp_unpacker,max_delays_ns,7.4
edp_unpacker,multicycles,3
edp_unpacker,period_ns,7.407
edp_unpacker,power_mw,71.7888
edp_unpacker,setup_slack_ns,-0.801969
edp_unpacker,synth_cells,54446
edp_unpacker,timed_endpoints,47914
edp_unpacker,wire_length_um,5.9709e+06
