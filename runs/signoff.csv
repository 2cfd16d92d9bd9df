name,figure,value
psa_engine,bench_search_cycles,255
psa_engine,cell_area_um2,7280.68
psa_engine,core_area_um2,52698
psa_engine,die_area_um2,52698
psa_engine,excepted_endpoints,0
psa_engine,exceptions,5
psa_engine,hold_slack_ns,0.010204
psa_engine,period_ns,0.714
psa_engine,power_mw,108.499
psa_engine,setup_slack_ns,0.018503
psa_engine,synth_cells,42341
psa_engine,timed_endpoints,41683
psa_engine,wire_length_um,605587
psa_frontend,bench_search_cycles,255
psa_frontend,cell_area_um2,4842.73
psa_frontend,core_area_um2,25222.2
psa_frontend,die_area_um2,25222.2
psa_frontend,excepted_endpoints,0
psa_frontend,exceptions,5
psa_frontend,hold_slack_ns,0.010649
psa_frontend,period_ns,0.714
psa_frontend,power_mw,49.1548
psa_frontend,setup_slack_ns,0.027081
psa_frontend,synth_cells,27638
psa_frontend,timed_endpoints,29923
psa_frontend,wire_length_um,240342
psa_locator,bench_search_cycles,255
psa_locator,cell_area_um2,3465.21
psa_locator,core_area_um2,288111
psa_locator,die_area_um2,288111
psa_locator,die_aspect,4
psa_locator,excepted_endpoints,382
psa_locator,exceptions,18
psa_locator,hold_slack_ns,0.007317
psa_locator,max_delays_ns,8.142
psa_locator,period_ns,0.714
psa_locator,power_mw,496.496
psa_locator,setup_slack_ns,0.017189
psa_locator,synth_cells,13822
psa_locator,timed_endpoints,25516
psa_locator,wire_length_um,551648
