name,figure,value
regulus_ht,bench_cycles_per_pixel,3
regulus_ht,cell_area_um2,680930
regulus_ht,core_area_um2,3.43945e+06
regulus_ht,die_area_um2,3.54358e+06
regulus_ht,excepted_endpoints,8046
regulus_ht,exceptions,14
regulus_ht,hold_slack_ns,0.035756
regulus_ht,max_delays_ns,28.695
regulus_ht,period_ns,8.695
regulus_ht,power_mw,29.8001
regulus_ht,setup_slack_ns,0.427044
regulus_ht,synth_cells,34759
regulus_ht,timed_endpoints,29157
regulus_ht,wire_length_um,3.84553e+06
regulus_ht_130,bench_cycles_per_pixel,3
regulus_ht_130,cell_area_um2,696819
regulus_ht_130,core_area_um2,3.43945e+06
regulus_ht_130,die_area_um2,3.54358e+06
regulus_ht_130,excepted_endpoints,8046
regulus_ht_130,exceptions,14
regulus_ht_130,hold_slack_ns,0.046758
regulus_ht_130,max_delays_ns,27.692
regulus_ht_130,period_ns,7.692
regulus_ht_130,power_mw,33.489
regulus_ht_130,setup_slack_ns,0.211478
regulus_ht_130,synth_cells,35261
regulus_ht_130,timed_endpoints,29157
regulus_ht_130,wire_length_um,3.74735e+06
regulus_ht_b,bench_cycles_per_pixel,3
regulus_ht_b,cell_area_um2,682507
regulus_ht_b,cells_added_or_resized,208
regulus_ht_b,core_area_um2,3.43945e+06
regulus_ht_b,die_area_um2,3.54358e+06
regulus_ht_b,excepted_endpoints,8046
regulus_ht_b,exceptions,14
regulus_ht_b,hold_slack_ns,0.041852
regulus_ht_b,max_delays_ns,28.695
regulus_ht_b,period_ns,8.695
regulus_ht_b,power_mw,29.8168
regulus_ht_b,setup_slack_ns,0.41509
regulus_ht_b,synth_cells,34759
regulus_ht_b,timed_endpoints,29157
regulus_ht_b,wire_length_um,3.84783e+06
regulus_ht_c,bench_cycles_per_pixel,3
regulus_ht_c,cell_area_um2,683107
regulus_ht_c,cells_added_or_resized,22
regulus_ht_c,core_area_um2,3.43945e+06
regulus_ht_c,die_area_um2,3.54358e+06
regulus_ht_c,excepted_endpoints,8062
regulus_ht_c,exceptions,14
regulus_ht_c,hold_slack_ns,0.041305
regulus_ht_c,max_delays_ns,28.695
regulus_ht_c,period_ns,8.695
regulus_ht_c,power_mw,29.8462
regulus_ht_c,setup_slack_ns,0.415759
regulus_ht_c,synth_cells,34842
regulus_ht_c,timed_endpoints,29197
regulus_ht_c,wire_length_um,3.84918e+06
regulus_ht_d,bench_cycles_per_pixel,3
regulus_ht_d,cell_area_um2,634236
regulus_ht_d,core_area_um2,3.05806e+06
regulus_ht_d,die_area_um2,3.15631e+06
regulus_ht_d,excepted_endpoints,7790
regulus_ht_d,exceptions,14
regulus_ht_d,hold_slack_ns,0.096222
regulus_ht_d,max_delays_ns,28.695
regulus_ht_d,period_ns,8.695
regulus_ht_d,power_mw,26.702
regulus_ht_d,setup_slack_ns,0.710838
regulus_ht_d,synth_cells,33716
regulus_ht_d,timed_endpoints,25987
regulus_ht_d,wire_length_um,3.23177e+06
regulus_ht_d1,bench_cycles_per_pixel,3
regulus_ht_d1,cell_area_um2,634236
regulus_ht_d1,core_area_um2,3.05806e+06
regulus_ht_d1,die_area_um2,3.15631e+06
regulus_ht_d1,excepted_endpoints,7790
regulus_ht_d1,exceptions,14
regulus_ht_d1,hold_slack_ns,0.096222
regulus_ht_d1,max_delays_ns,28.695
regulus_ht_d1,period_ns,8.695
regulus_ht_d1,power_mw,26.702
regulus_ht_d1,setup_slack_ns,0.710838
regulus_ht_d1,synth_cells,33716
regulus_ht_d1,timed_endpoints,25987
regulus_ht_d1,wire_length_um,3.23177e+06
regulus_ht_d2,bench_cycles_per_pixel,3
regulus_ht_d2,cell_area_um2,608013
regulus_ht_d2,core_area_um2,3.05806e+06
regulus_ht_d2,die_area_um2,3.15631e+06
regulus_ht_d2,excepted_endpoints,7850
regulus_ht_d2,exceptions,14
regulus_ht_d2,hold_slack_ns,0.073778
regulus_ht_d2,max_delays_ns,28.695
regulus_ht_d2,period_ns,8.695
regulus_ht_d2,power_mw,17.1901
regulus_ht_d2,setup_slack_ns,0.742372
regulus_ht_d2,synth_cells,30328
regulus_ht_d2,timed_endpoints,26051
regulus_ht_d2,wire_length_um,3.01868e+06
