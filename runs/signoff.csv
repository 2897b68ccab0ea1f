name,figure,value
pac_slice,bench_cycles_per_kchip,2250
pac_slice,bench_dropped_bins,0
pac_slice,cell_area_um2,3896.67
pac_slice,core_area_um2,5911.71
pac_slice,die_area_um2,7812.8
pac_slice,excepted_endpoints,0
pac_slice,exceptions,2
pac_slice,hold_slack_ns,0.006809
pac_slice,period_ns,0.8903
pac_slice,power_mw,20.3341
pac_slice,setup_slack_ns,0.031516
pac_slice,synth_cells,17334
pac_slice,timed_endpoints,25932
pac_slice,wire_length_um,113727
pac_top,bench_cycles_per_kchip,2250
pac_top,bench_dropped_bins,0
pac_top,cell_area_um2,2557.01
pac_top,core_area_um2,22659.9
pac_top,die_area_um2,59428.6
pac_top,excepted_endpoints,844
pac_top,exceptions,18
pac_top,hold_slack_ns,0.006624
pac_top,max_delays_ns,0.89
pac_top,period_ns,0.8903
pac_top,power_mw,95.7845
pac_top,setup_slack_ns,0.014121
pac_top,synth_cells,10958
pac_top,timed_endpoints,17844
pac_top,wire_length_um,104072
