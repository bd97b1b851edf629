name,figure,value
yeppoon_chip,bench_alloc_cycles,695
yeppoon_chip,bench_bist_cycles,5132
yeppoon_chip,bench_packer_words_per_cycle,1
yeppoon_chip,bench_tick_latency_cycles,6
yeppoon_chip,cell_area_um2,718140
yeppoon_chip,core_area_um2,3.16234e+06
yeppoon_chip,die_area_um2,6.428e+06
yeppoon_chip,excepted_endpoints,1089
yeppoon_chip,exceptions,28
yeppoon_chip,hold_slack_ns,0.038701
yeppoon_chip,max_delays_ns,8
yeppoon_chip,multicycles,3
yeppoon_chip,period_ns,8.696
yeppoon_chip,power_mw,42.7584
yeppoon_chip,setup_slack_ns,0.204867
yeppoon_chip,synth_cells,41189
yeppoon_chip,timed_endpoints,62199
yeppoon_chip,wire_length_um,2.98e+06
