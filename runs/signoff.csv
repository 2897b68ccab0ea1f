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
