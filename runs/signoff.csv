name,figure,value
psa_engine,bench_search_cycles,255
psa_engine,cell_area_um2,7536.17
psa_engine,core_area_um2,52802.9
psa_engine,die_area_um2,52802.9
psa_engine,excepted_endpoints,0
psa_engine,exceptions,5
psa_engine,hold_slack_ns,0.010229
psa_engine,period_ns,0.714
psa_engine,power_mw,71.836
psa_engine,setup_slack_ns,0.01505
psa_engine,synth_cells,43037
psa_engine,timed_endpoints,41729
psa_engine,wire_length_um,613668
psa_frontend,bench_search_cycles,255
psa_frontend,cell_area_um2,4962.45
psa_frontend,core_area_um2,25162.7
psa_frontend,die_area_um2,25162.7
psa_frontend,excepted_endpoints,0
psa_frontend,exceptions,5
psa_frontend,hold_slack_ns,0.010292
psa_frontend,period_ns,0.714
psa_frontend,power_mw,26.1588
psa_frontend,setup_slack_ns,0.011038
psa_frontend,synth_cells,27106
psa_frontend,timed_endpoints,29963
psa_frontend,wire_length_um,244835
psa_locator,bench_search_cycles,255
psa_locator,cell_area_um2,3684.61
psa_locator,core_area_um2,288111
psa_locator,die_area_um2,288111
psa_locator,die_aspect,4
psa_locator,excepted_endpoints,382
psa_locator,exceptions,18
psa_locator,hold_slack_ns,0.007239
psa_locator,max_delays_ns,8.142
psa_locator,period_ns,0.714
psa_locator,power_mw,327.529
psa_locator,setup_slack_ns,0.007633
psa_locator,synth_cells,13822
psa_locator,timed_endpoints,25516
psa_locator,wire_length_um,554698
