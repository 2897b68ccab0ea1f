name,figure,value
pac_slice,bench_cycles_per_kchip,2250
pac_slice,bench_dropped_bins,0
pac_slice,cell_area_um2,3917.31
pac_slice,core_area_um2,5837.6
pac_slice,die_area_um2,7737.17
pac_slice,excepted_endpoints,0
pac_slice,exceptions,2
pac_slice,hold_slack_ns,0.006567
pac_slice,period_ns,0.8903
pac_slice,power_mw,20.3201
pac_slice,setup_slack_ns,0.0212
pac_slice,synth_cells,17334
pac_slice,timed_endpoints,25932
pac_slice,wire_length_um,113840
pac_slice_lp,bench_beats_from_ns,1058.51
pac_slice_lp,bench_beats_to_ns,12975.6
pac_slice_lp,bench_cycles_per_kchip,2250
pac_slice_lp,bench_dropped_bins,0
pac_slice_lp,cell_area_um2,3839.12
pac_slice_lp,core_area_um2,5837.6
pac_slice_lp,die_area_um2,7737.17
pac_slice_lp,excepted_endpoints,0
pac_slice_lp,exceptions,2
pac_slice_lp,hold_slack_ns,0.007777
pac_slice_lp,logic_power_mw,10.0612
pac_slice_lp,period_ns,0.8903
pac_slice_lp,power_mw,26.0981
pac_slice_lp,setup_slack_ns,0.018629
pac_slice_lp,synth_cells,17460
pac_slice_lp,timed_endpoints,25988
pac_slice_lp,wire_length_um,114965
pac_top,bench_cycles_per_kchip,2250
pac_top,bench_dropped_bins,0
pac_top,cell_area_um2,2551.82
pac_top,core_area_um2,22659.9
pac_top,die_area_um2,59428.6
pac_top,excepted_endpoints,844
pac_top,exceptions,18
pac_top,hold_slack_ns,0.007512
pac_top,max_delays_ns,0.89
pac_top,period_ns,0.8903
pac_top,power_mw,95.4582
pac_top,setup_slack_ns,0.056923
pac_top,synth_cells,10958
pac_top,timed_endpoints,17844
pac_top,wire_length_um,103952
pac_top_compact,bench_cycles_per_kchip,2250
pac_top_compact,bench_dropped_bins,0
pac_top_compact,cell_area_um2,2672.82
pac_top_compact,core_area_um2,13273.6
pac_top_compact,die_area_um2,47703.3
pac_top_compact,excepted_endpoints,936
pac_top_compact,exceptions,18
pac_top_compact,hold_slack_ns,0.007885
pac_top_compact,max_delays_ns,0.89
pac_top_compact,period_ns,0.8903
pac_top_compact,power_mw,95.5862
pac_top_compact,setup_slack_ns,0.035103
pac_top_compact,synth_cells,11600
pac_top_compact,timed_endpoints,18612
pac_top_compact,wire_length_um,113804
pac_top_floor,bench_cycles_per_kchip,2250
pac_top_floor,bench_dropped_bins,0
pac_top_floor,cell_area_um2,2681.86
pac_top_floor,core_area_um2,22659.9
pac_top_floor,die_area_um2,59428.6
pac_top_floor,excepted_endpoints,936
pac_top_floor,exceptions,18
pac_top_floor,hold_slack_ns,0.00855
pac_top_floor,max_delays_ns,0.89
pac_top_floor,period_ns,0.8903
pac_top_floor,power_mw,95.6493
pac_top_floor,setup_slack_ns,0.026527
pac_top_floor,synth_cells,11600
pac_top_floor,timed_endpoints,18612
pac_top_floor,wire_length_um,116314
pac_top_lp,bench_cycles_per_kchip,2250
pac_top_lp,bench_dropped_bins,0
pac_top_lp,cell_area_um2,2695.14
pac_top_lp,core_area_um2,13273.6
pac_top_lp,die_area_um2,47703.3
pac_top_lp,excepted_endpoints,940
pac_top_lp,exceptions,18
pac_top_lp,hold_slack_ns,0.008353
pac_top_lp,logic_power_mw,3.77909
pac_top_lp,max_delays_ns,0.89
pac_top_lp,period_ns,0.8903
pac_top_lp,power_mw,88.6962
pac_top_lp,setup_slack_ns,0.052214
pac_top_lp,synth_cells,10980
pac_top_lp,timed_endpoints,18796
pac_top_lp,wire_length_um,113618
pac_top_lp_metal,bench_cycles_per_kchip,2250
pac_top_lp_metal,bench_dropped_bins,0
pac_top_lp_metal,cell_area_um2,2695.14
pac_top_lp_metal,core_area_um2,13273.6
pac_top_lp_metal,die_area_um2,47703.3
pac_top_lp_metal,excepted_endpoints,940
pac_top_lp_metal,exceptions,18
pac_top_lp_metal,hold_slack_ns,0.00836
pac_top_lp_metal,logic_power_mw,3.77937
pac_top_lp_metal,max_delays_ns,0.89
pac_top_lp_metal,period_ns,0.8903
pac_top_lp_metal,power_mw,88.6965
pac_top_lp_metal,setup_slack_ns,0.052152
pac_top_lp_metal,synth_cells,10969
pac_top_lp_metal,timed_endpoints,18800
pac_top_lp_metal,wire_length_um,114061
pac_top_metal,bench_cycles_per_kchip,2250
pac_top_metal,bench_dropped_bins,0
pac_top_metal,cell_area_um2,2758.24
pac_top_metal,core_area_um2,13273.6
pac_top_metal,die_area_um2,47703.3
pac_top_metal,excepted_endpoints,940
pac_top_metal,exceptions,18
pac_top_metal,hold_slack_ns,0.00766
pac_top_metal,max_delays_ns,0.89
pac_top_metal,period_ns,0.8903
pac_top_metal,power_mw,95.9498
pac_top_metal,setup_slack_ns,0.060394
pac_top_metal,synth_cells,11583
pac_top_metal,timed_endpoints,18754
pac_top_metal,wire_length_um,116268
pac_top_spare,bench_cycles_per_kchip,2250
pac_top_spare,bench_dropped_bins,0
pac_top_spare,cell_area_um2,2758.24
pac_top_spare,core_area_um2,13273.6
pac_top_spare,die_area_um2,47703.3
pac_top_spare,excepted_endpoints,936
pac_top_spare,exceptions,18
pac_top_spare,hold_slack_ns,0.00766
pac_top_spare,max_delays_ns,0.89
pac_top_spare,period_ns,0.8903
pac_top_spare,power_mw,95.9487
pac_top_spare,setup_slack_ns,0.060961
pac_top_spare,synth_cells,11600
pac_top_spare,timed_endpoints,18746
pac_top_spare,wire_length_um,115193
pac_top_wide,bench_beats_from_ns,1058.51
pac_top_wide,bench_beats_to_ns,12975.6
pac_top_wide,bench_cycles_per_kchip,2250
pac_top_wide,bench_dropped_bins,0
pac_top_wide,cell_area_um2,2758.97
pac_top_wide,core_area_um2,8296.02
pac_top_wide,die_area_um2,42690.7
pac_top_wide,excepted_endpoints,940
pac_top_wide,exceptions,18
pac_top_wide,hold_slack_ns,0.006693
pac_top_wide,logic_power_mw,4.01752
pac_top_wide,max_delays_ns,0.89
pac_top_wide,period_ns,0.8903
pac_top_wide,power_mw,116.934
pac_top_wide,setup_slack_ns,0.042342
pac_top_wide,synth_cells,11281
pac_top_wide,timed_endpoints,18628
pac_top_wide,wire_length_um,120964
