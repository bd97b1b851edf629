name,figure,value
yeppoon_chip,bench_alloc_cycles,695
yeppoon_chip,bench_bist_cycles,5132
yeppoon_chip,bench_packer_words_per_cycle,1
yeppoon_chip,bench_tick_latency_cycles,6
yeppoon_chip,cell_area_um2,718537
yeppoon_chip,core_area_um2,3.16234e+06
yeppoon_chip,die_area_um2,6.428e+06
yeppoon_chip,excepted_endpoints,1091
yeppoon_chip,exceptions,28
yeppoon_chip,hold_slack_ns,0.045334
yeppoon_chip,max_delays_ns,8
yeppoon_chip,multicycles,3
yeppoon_chip,period_ns,8.696
yeppoon_chip,power_mw,42.7482
yeppoon_chip,setup_slack_ns,0.162961
yeppoon_chip,synth_cells,41189
yeppoon_chip,timed_endpoints,62200
yeppoon_chip,wire_length_um,2.97456e+06
