name,figure,value
aare_bin,bench_banks_bin_efficiency_pct,94.1
aare_bin,bench_bin_efficiency_pct,83.4
aare_bin,bench_cycles,10873
aare_bin,bench_fill_scan_cycles,1038
aare_bin,cell_area_um2,1076.24
aare_bin,core_area_um2,66664
aare_bin,die_area_um2,66664
aare_bin,excepted_endpoints,24
aare_bin,exceptions,3
aare_bin,hold_slack_ns,0.011041
aare_bin,period_ns,0.943
aare_bin,power_mw,136.473
aare_bin,setup_slack_ns,0.042559
aare_bin,synth_cells,4810
aare_bin,timed_endpoints,11829
aare_bin,wire_length_um,111259
aare_bin_eco,bench_banks_bin_efficiency_pct,94.1
aare_bin_eco,bench_bin_efficiency_pct,83.4
aare_bin_eco,bench_cycles,10879
aare_bin_eco,bench_fill_scan_cycles,1038
aare_bin_eco,cell_area_um2,1102.44
aare_bin_eco,core_area_um2,66664
aare_bin_eco,die_area_um2,66664
aare_bin_eco,excepted_endpoints,24
aare_bin_eco,exceptions,4
aare_bin_eco,hold_slack_ns,0.005944
aare_bin_eco,period_ns,0.943
aare_bin_eco,power_mw,269.454
aare_bin_eco,setup_slack_ns,0.039559
aare_bin_eco,synth_cells,4786
aare_bin_eco,timed_endpoints,10096
aare_bin_eco,wire_length_um,112118
bin_compactor,bench_banks_bin_efficiency_pct,94.1
bin_compactor,bench_bin_efficiency_pct,83.4
bin_compactor,bench_cycles,10873
bin_compactor,bench_fill_scan_cycles,1038
bin_compactor,cell_area_um2,4621.66
bin_compactor,core_area_um2,9939.39
bin_compactor,die_area_um2,10176.6
bin_compactor,excepted_endpoints,4
bin_compactor,exceptions,3
bin_compactor,hold_slack_ns,0.009331
bin_compactor,period_ns,0.943
bin_compactor,power_mw,31.3174
bin_compactor,setup_slack_ns,0.039132
bin_compactor,synth_cells,17744
bin_compactor,timed_endpoints,46841
bin_compactor,wire_length_um,182554
bin_compactor_eco,bench_banks_bin_efficiency_pct,94.1
bin_compactor_eco,bench_bin_efficiency_pct,83.4
bin_compactor_eco,bench_cycles,10879
bin_compactor_eco,bench_fill_scan_cycles,1038
bin_compactor_eco,cell_area_um2,4880.33
bin_compactor_eco,core_area_um2,9939.39
bin_compactor_eco,die_area_um2,10176.6
bin_compactor_eco,excepted_endpoints,4
bin_compactor_eco,exceptions,4
bin_compactor_eco,hold_slack_ns,0.011231
bin_compactor_eco,period_ns,0.943
bin_compactor_eco,power_mw,71.1533
bin_compactor_eco,setup_slack_ns,0.026959
bin_compactor_eco,synth_cells,17757
bin_compactor_eco,timed_endpoints,38014
bin_compactor_eco,wire_length_um,195954
bin_lane,bench_banks_bin_efficiency_pct,94.1
bin_lane,bench_bin_efficiency_pct,83.4
bin_lane,bench_cycles,10873
bin_lane,bench_fill_scan_cycles,1038
bin_lane,cell_area_um2,4144.42
bin_lane,core_area_um2,10103.7
bin_lane,die_area_um2,10342.1
bin_lane,excepted_endpoints,268
bin_lane,exceptions,7
bin_lane,hold_slack_ns,0.010176
bin_lane,max_delays_ns,10.943
bin_lane,period_ns,0.943
bin_lane,power_mw,25.8746
bin_lane,setup_slack_ns,0.023317
bin_lane,synth_cells,24112
bin_lane,timed_endpoints,24852
bin_lane,wire_length_um,196538
