name,figure,value
psa_engine,bench_search_cycles,255
psa_engine,cell_area_um2,7369.91
psa_engine,core_area_um2,52802.9
psa_engine,die_area_um2,52802.9
psa_engine,excepted_endpoints,13
psa_engine,exceptions,8
psa_engine,hold_slack_ns,0.009968
psa_engine,max_delays_ns,0.3
psa_engine,period_ns,0.714
psa_engine,power_mw,107.238
psa_engine,setup_slack_ns,0.009384
psa_engine,synth_cells,42052
psa_engine,timed_endpoints,41682
psa_engine,wire_length_um,619125
psa_frontend,bench_search_cycles,255
psa_frontend,cell_area_um2,4819.84
psa_frontend,core_area_um2,26768.9
psa_frontend,die_area_um2,26768.9
psa_frontend,excepted_endpoints,13
psa_frontend,exceptions,8
psa_frontend,hold_slack_ns,0.010197
psa_frontend,max_delays_ns,0.3
psa_frontend,period_ns,0.714
psa_frontend,power_mw,48.9704
psa_frontend,setup_slack_ns,0.018335
psa_frontend,synth_cells,26976
psa_frontend,timed_endpoints,29922
psa_frontend,wire_length_um,240378
psa_locator,bench_search_cycles,255
psa_locator,cell_area_um2,3526.23
psa_locator,core_area_um2,288111
psa_locator,die_area_um2,288111
psa_locator,die_aspect,4
psa_locator,excepted_endpoints,394
psa_locator,exceptions,19
psa_locator,hold_slack_ns,0.009321
psa_locator,max_delays_ns,8.556
psa_locator,period_ns,0.714
psa_locator,power_mw,491.031
psa_locator,setup_slack_ns,0.003113
psa_locator,synth_cells,13793
psa_locator,timed_endpoints,25488
psa_locator,wire_length_um,504913
