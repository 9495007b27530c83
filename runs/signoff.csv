name,figure,value
regulus_ht,bench_cycles_per_pixel,3
regulus_ht,cell_area_um2,680640
regulus_ht,core_area_um2,3.43945e+06
regulus_ht,die_area_um2,3.54358e+06
regulus_ht,excepted_endpoints,8044
regulus_ht,exceptions,14
regulus_ht,hold_slack_ns,0.05938
regulus_ht,max_delays_ns,28.695
regulus_ht,period_ns,8.695
regulus_ht,power_mw,29.4432
regulus_ht,setup_slack_ns,0.691173
regulus_ht,synth_cells,34813
regulus_ht,timed_endpoints,29151
regulus_ht,wire_length_um,3.87289e+06
