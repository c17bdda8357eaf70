name,figure,value
rdm_chip,bench_cycles,42389
rdm_chip,bench_search_cycles,23446
rdm_chip,bench_swap_cycles,6
rdm_chip,cell_area_um2,960324
rdm_chip,core_area_um2,3.28606e+06
rdm_chip,die_area_um2,6.42622e+06
rdm_chip,excepted_endpoints,5902
rdm_chip,exceptions,28
rdm_chip,hold_slack_ns,0.044689
rdm_chip,max_delays_ns,48.333
rdm_chip,multicycles,3
rdm_chip,period_ns,8.333
rdm_chip,power_mw,46.3946
rdm_chip,setup_slack_ns,0.253429
rdm_chip,synth_cells,50339
rdm_chip,timed_endpoints,52178
rdm_chip,wire_length_um,3.22573e+06
rdm_chip-eco,bench_cycles,42389
rdm_chip-eco,bench_search_cycles,23446
rdm_chip-eco,bench_swap_cycles,6
rdm_chip-eco,cell_area_um2,925075
rdm_chip-eco,core_area_um2,3.28606e+06
rdm_chip-eco,die_area_um2,6.42622e+06
rdm_chip-eco,excepted_endpoints,5670
rdm_chip-eco,exceptions,28
rdm_chip-eco,hold_slack_ns,0.039035
rdm_chip-eco,max_delays_ns,48.333
rdm_chip-eco,multicycles,3
rdm_chip-eco,period_ns,8.333
rdm_chip-eco,power_mw,55.7655
rdm_chip-eco,setup_slack_ns,0.189303
rdm_chip-eco,synth_cells,45339
rdm_chip-eco,timed_endpoints,50198
rdm_chip-eco,wire_length_um,2.95863e+06
