name,figure,value
rx_core,bench_frame_cycles,8251
rx_core,cell_area_um2,612206
rx_core,core_area_um2,1.76874e+06
rx_core,die_area_um2,1.82469e+06
rx_core,excepted_endpoints,0
rx_core,exceptions,4
rx_core,hold_slack_ns,0.018241
rx_core,period_ns,7.3
rx_core,power_mw,73.3858
rx_core,setup_slack_ns,0.077553
rx_core,synth_cells,30500
rx_core,timed_endpoints,25344
rx_core,wire_length_um,2.41255e+06
rx_core-lib014,bench_frame_cycles,8251
rx_core-lib014,cell_area_um2,559846
rx_core-lib014,core_area_um2,1.76874e+06
rx_core-lib014,die_area_um2,1.82469e+06
rx_core-lib014,excepted_endpoints,0
rx_core-lib014,exceptions,4
rx_core-lib014,hold_slack_ns,0.016429
rx_core-lib014,period_ns,7.3
rx_core-lib014,power_mw,69.9384
rx_core-lib014,setup_slack_ns,0.032482
rx_core-lib014,synth_cells,27731
rx_core-lib014,timed_endpoints,24186
rx_core-lib014,wire_length_um,2.1886e+06
sindhu_tdoa,bench_frame_cycles,8251
sindhu_tdoa,cell_area_um2,352785
sindhu_tdoa,core_area_um2,3.24484e+06
sindhu_tdoa,die_area_um2,6.33319e+06
sindhu_tdoa,excepted_endpoints,5560
sindhu_tdoa,exceptions,21
sindhu_tdoa,hold_slack_ns,0.030838
sindhu_tdoa,max_delays_ns,74.6
sindhu_tdoa,period_ns,7.3
sindhu_tdoa,power_mw,96.3818
sindhu_tdoa,setup_slack_ns,0
sindhu_tdoa,synth_cells,18701
sindhu_tdoa,timed_endpoints,12476
sindhu_tdoa,wire_length_um,1.33447e+06
