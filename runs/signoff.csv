name,figure,value
ulc,bench_latency_cycles,12
ulc,bench_msubcarriers_per_s,76.92
ulc,cell_area_um2,2216.03
ulc,core_area_um2,56407.7
ulc,die_area_um2,56407.7
ulc,die_aspect,2
ulc,excepted_endpoints,1168
ulc,exceptions,24
ulc,hold_slack_ns,0.012344
ulc,max_delays_ns,1
ulc,period_ns,1
ulc,power_mw,157.659
ulc,setup_slack_ns,0.151124
ulc,synth_cells,10735
ulc,timed_endpoints,12458
ulc,wire_length_um,319183
ulc_1100,bench_latency_cycles,12
ulc_1100,bench_msubcarriers_per_s,84.62
ulc_1100,cell_area_um2,2216.03
ulc_1100,core_area_um2,56407.7
ulc_1100,die_area_um2,56407.7
ulc_1100,die_aspect,2
ulc_1100,excepted_endpoints,1168
ulc_1100,exceptions,24
ulc_1100,hold_slack_ns,0.012344
ulc_1100,max_delays_ns,1
ulc_1100,period_ns,0.909
ulc_1100,power_mw,169.155
ulc_1100,setup_slack_ns,0.060124
ulc_1100,synth_cells,10735
ulc_1100,timed_endpoints,12458
ulc_1100,wire_length_um,319183
ulc_fullrange,bench_latency_cycles,12
ulc_fullrange,bench_msubcarriers_per_s,76.92
ulc_fullrange,cell_area_um2,2242.49
ulc_fullrange,core_area_um2,56407.7
ulc_fullrange,die_area_um2,56407.7
ulc_fullrange,die_aspect,2
ulc_fullrange,excepted_endpoints,1168
ulc_fullrange,exceptions,24
ulc_fullrange,hold_slack_ns,0.008587
ulc_fullrange,max_delays_ns,1
ulc_fullrange,period_ns,1
ulc_fullrange,power_mw,209.891
ulc_fullrange,setup_slack_ns,0.02258
ulc_fullrange,synth_cells,10467
ulc_fullrange,timed_endpoints,12456
ulc_fullrange,wire_length_um,323963
ulc_l4,bench_latency_cycles,12
ulc_l4,bench_msubcarriers_per_s,62.5
ulc_l4,cell_area_um2,2297.46
ulc_l4,core_area_um2,50067.1
ulc_l4,die_area_um2,50067.1
ulc_l4,die_aspect,2
ulc_l4,excepted_endpoints,1168
ulc_l4,exceptions,24
ulc_l4,hold_slack_ns,0.010683
ulc_l4,max_delays_ns,1
ulc_l4,period_ns,1
ulc_l4,power_mw,126.786
ulc_l4,setup_slack_ns,0.077194
ulc_l4,synth_cells,10376
ulc_l4,timed_endpoints,12458
ulc_l4,wire_length_um,321647
ulc_row,bench_latency_cycles,12
ulc_row,bench_msubcarriers_per_s,76.92
ulc_row,cell_area_um2,4247.31
ulc_row,core_area_um2,8005.5
ulc_row,die_area_um2,8401.96
ulc_row,excepted_endpoints,0
ulc_row,exceptions,4
ulc_row,hold_slack_ns,0.014705
ulc_row,period_ns,1
ulc_row,power_mw,32.8851
ulc_row,setup_slack_ns,0.11722
ulc_row,synth_cells,25039
ulc_row,timed_endpoints,15683
ulc_row,wire_length_um,155872
ulc_row_1100,bench_latency_cycles,12
ulc_row_1100,bench_msubcarriers_per_s,84.62
ulc_row_1100,cell_area_um2,4247.31
ulc_row_1100,core_area_um2,8005.5
ulc_row_1100,die_area_um2,8401.96
ulc_row_1100,excepted_endpoints,0
ulc_row_1100,exceptions,4
ulc_row_1100,hold_slack_ns,0.014705
ulc_row_1100,period_ns,0.909
ulc_row_1100,power_mw,35.5709
ulc_row_1100,setup_slack_ns,0.02622
ulc_row_1100,synth_cells,25039
ulc_row_1100,timed_endpoints,15683
ulc_row_1100,wire_length_um,155872
ulc_row_l4,bench_latency_cycles,12
ulc_row_l4,bench_msubcarriers_per_s,62.5
ulc_row_l4,cell_area_um2,3359.9
ulc_row_l4,core_area_um2,6472.7
ulc_row_l4,die_area_um2,6827.64
ulc_row_l4,excepted_endpoints,0
ulc_row_l4,exceptions,4
ulc_row_l4,hold_slack_ns,0.014744
ulc_row_l4,period_ns,1
ulc_row_l4,power_mw,25.3784
ulc_row_l4,setup_slack_ns,0.028839
ulc_row_l4,synth_cells,18934
ulc_row_l4,timed_endpoints,12823
ulc_row_l4,wire_length_um,119612
ulc_row_spare,bench_latency_cycles,12
ulc_row_spare,bench_msubcarriers_per_s,76.92
ulc_row_spare,cell_area_um2,4127.44
ulc_row_spare,core_area_um2,8005.5
ulc_row_spare,die_area_um2,8401.96
ulc_row_spare,excepted_endpoints,0
ulc_row_spare,exceptions,4
ulc_row_spare,hold_slack_ns,0.013318
ulc_row_spare,period_ns,1
ulc_row_spare,power_mw,45.9514
ulc_row_spare,setup_slack_ns,0.027729
ulc_row_spare,synth_cells,23727
ulc_row_spare,timed_endpoints,15678
ulc_row_spare,wire_length_um,154040
ulc_spare,bench_latency_cycles,12
ulc_spare,bench_msubcarriers_per_s,76.92
ulc_spare,cell_area_um2,2242.49
ulc_spare,core_area_um2,56407.7
ulc_spare,die_area_um2,56407.7
ulc_spare,die_aspect,2
ulc_spare,excepted_endpoints,1164
ulc_spare,exceptions,24
ulc_spare,hold_slack_ns,0.008328
ulc_spare,max_delays_ns,1
ulc_spare,period_ns,1
ulc_spare,power_mw,209.887
ulc_spare,setup_slack_ns,0.023533
ulc_spare,synth_cells,10369
ulc_spare,timed_endpoints,12454
ulc_spare,wire_length_um,323631
ulc_symsat,bench_latency_cycles,12
ulc_symsat,bench_msubcarriers_per_s,76.92
ulc_symsat,cell_area_um2,2215.33
ulc_symsat,core_area_um2,56407.7
ulc_symsat,die_area_um2,56407.7
ulc_symsat,die_aspect,2
ulc_symsat,excepted_endpoints,1164
ulc_symsat,exceptions,24
ulc_symsat,hold_slack_ns,0.008308
ulc_symsat,max_delays_ns,1
ulc_symsat,period_ns,1
ulc_symsat,power_mw,209.866
ulc_symsat,setup_slack_ns,0.023533
ulc_symsat,synth_cells,10369
ulc_symsat,timed_endpoints,12454
ulc_symsat,wire_length_um,323466
