name,figure,value
vhub,bench_dma_beats_per_kcycle,1000
vhub,bench_duplex_words_per_kcycle,1000
vhub,bench_response_link_cycles,5
vhub,cell_area_um2,12686.9
vhub,core_area_um2,48172.8
vhub,die_area_um2,50087.8
vhub,excepted_endpoints,30
vhub,exceptions,10
vhub,hold_slack_ns,0.005336
vhub,max_delays_ns,0.5
vhub,multicycles,10
vhub,period_ns,1
vhub,power_mw,120.676
vhub,setup_slack_ns,0.006971
vhub,synth_cells,73421
vhub,timed_endpoints,66918
vhub,wire_length_um,765914
vhub_eco,bench_dma_beats_per_kcycle,1000
vhub_eco,bench_duplex_words_per_kcycle,1000
vhub_eco,bench_response_link_cycles,5
vhub_eco,cell_area_um2,11404.2
vhub_eco,core_area_um2,48172.8
vhub_eco,die_area_um2,50087.8
vhub_eco,excepted_endpoints,12
vhub_eco,exceptions,6
vhub_eco,hold_slack_ns,0.003501
vhub_eco,max_delays_ns,0.5
vhub_eco,period_ns,1
vhub_eco,power_mw,118.155
vhub_eco,setup_slack_ns,0.005957
vhub_eco,synth_cells,65643
vhub_eco,timed_endpoints,61656
vhub_eco,wire_length_um,694502
