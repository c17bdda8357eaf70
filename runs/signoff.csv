name,figure,value
rdm_chip,bench_cycles,42389
rdm_chip,bench_search_cycles,23446
rdm_chip,bench_swap_cycles,6
rdm_chip,cell_area_um2,950913
rdm_chip,core_area_um2,3.28606e+06
rdm_chip,die_area_um2,6.42622e+06
rdm_chip,excepted_endpoints,5786
rdm_chip,exceptions,28
rdm_chip,hold_slack_ns,0.006185
rdm_chip,max_delays_ns,48.333
rdm_chip,multicycles,3
rdm_chip,period_ns,8.333
rdm_chip,power_mw,18.9641
rdm_chip,setup_slack_ns,0.052631
rdm_chip,synth_cells,50869
rdm_chip,timed_endpoints,52602
rdm_chip,wire_length_um,3.37104e+06
