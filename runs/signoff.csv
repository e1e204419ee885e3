name,figure,value
aare_bin,bench_banks_bin_efficiency_pct,94.1
aare_bin,bench_bin_efficiency_pct,82.4
aare_bin,bench_cycles,10777
aare_bin,bench_fill_scan_cycles,1038
aare_bin,cell_area_um2,1124.37
aare_bin,core_area_um2,66664
aare_bin,die_area_um2,66664
aare_bin,excepted_endpoints,0
aare_bin,exceptions,2
aare_bin,hold_slack_ns,0.01114
aare_bin,period_ns,0.943
aare_bin,power_mw,268.904
aare_bin,setup_slack_ns,-0.037325
aare_bin,synth_cells,4723
aare_bin,timed_endpoints,10020
aare_bin,wire_length_um,110752
bin_compactor,bench_banks_bin_efficiency_pct,94.1
bin_compactor,bench_bin_efficiency_pct,82.4
bin_compactor,bench_cycles,10777
bin_compactor,bench_fill_scan_cycles,1038
bin_compactor,cell_area_um2,4171.67
bin_compactor,core_area_um2,9939.39
bin_compactor,die_area_um2,10176.6
bin_compactor,excepted_endpoints,0
bin_compactor,exceptions,2
bin_compactor,hold_slack_ns,0.010558
bin_compactor,period_ns,0.943
bin_compactor,power_mw,70.7073
bin_compactor,setup_slack_ns,0.043171
bin_compactor,synth_cells,16178
bin_compactor,timed_endpoints,34070
bin_compactor,wire_length_um,150349
bin_lane,bench_banks_bin_efficiency_pct,94.1
bin_lane,bench_bin_efficiency_pct,82.4
bin_lane,bench_cycles,10777
bin_lane,bench_fill_scan_cycles,1038
bin_lane,cell_area_um2,4182.77
bin_lane,core_area_um2,10103.7
bin_lane,die_area_um2,10342.1
bin_lane,excepted_endpoints,264
bin_lane,exceptions,6
bin_lane,hold_slack_ns,0.009864
bin_lane,max_delays_ns,10.943
bin_lane,period_ns,0.943
bin_lane,power_mw,49.1354
bin_lane,setup_slack_ns,0.040394
bin_lane,synth_cells,24140
bin_lane,timed_endpoints,20162
bin_lane,wire_length_um,199546
