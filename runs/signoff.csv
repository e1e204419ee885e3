name,figure,value
aare_bin,bench_banks_bin_efficiency_pct,94.1
aare_bin,bench_bin_efficiency_pct,82.5
aare_bin,bench_cycles,10776
aare_bin,bench_fill_scan_cycles,1038
aare_bin,cell_area_um2,1105.66
aare_bin,core_area_um2,66664
aare_bin,die_area_um2,66664
aare_bin,excepted_endpoints,0
aare_bin,exceptions,2
aare_bin,hold_slack_ns,0.010016
aare_bin,period_ns,0.943
aare_bin,power_mw,268.971
aare_bin,setup_slack_ns,0.007864
aare_bin,synth_cells,4728
aare_bin,timed_endpoints,10024
aare_bin,wire_length_um,108968
bin_compactor,bench_banks_bin_efficiency_pct,94.1
bin_compactor,bench_bin_efficiency_pct,82.5
bin_compactor,bench_cycles,10776
bin_compactor,bench_fill_scan_cycles,1038
bin_compactor,cell_area_um2,4171.96
bin_compactor,core_area_um2,9939.39
bin_compactor,die_area_um2,10176.6
bin_compactor,excepted_endpoints,0
bin_compactor,exceptions,2
bin_compactor,hold_slack_ns,0.010426
bin_compactor,period_ns,0.943
bin_compactor,power_mw,70.7
bin_compactor,setup_slack_ns,0.040048
bin_compactor,synth_cells,16178
bin_compactor,timed_endpoints,34070
bin_compactor,wire_length_um,150508
bin_lane,bench_banks_bin_efficiency_pct,94.1
bin_lane,bench_bin_efficiency_pct,82.5
bin_lane,bench_cycles,10776
bin_lane,bench_fill_scan_cycles,1038
bin_lane,cell_area_um2,4134.1
bin_lane,core_area_um2,10103.7
bin_lane,die_area_um2,10342.1
bin_lane,excepted_endpoints,132
bin_lane,exceptions,4
bin_lane,hold_slack_ns,0.009837
bin_lane,max_delays_ns,0.943
bin_lane,period_ns,0.943
bin_lane,power_mw,49.152
bin_lane,setup_slack_ns,0.042661
bin_lane,synth_cells,23777
bin_lane,timed_endpoints,20154
bin_lane,wire_length_um,191503
