name,figure,value
pitta_engine,bench_cycles,48414
pitta_engine,bench_frame_cycles,4331
pitta_engine,bench_frame_interval_cycles,1083
pitta_engine,cell_area_um2,761680
pitta_engine,core_area_um2,1.79503e+06
pitta_engine,die_area_um2,1.85311e+06
pitta_engine,excepted_endpoints,8
pitta_engine,exceptions,5
pitta_engine,hold_slack_ns,0.052705
pitta_engine,max_delays_ns,4.3475
pitta_engine,period_ns,8.695
pitta_engine,power_mw,39.6799
pitta_engine,setup_slack_ns,0.183241
pitta_engine,synth_cells,36141
pitta_engine,timed_endpoints,35563
pitta_engine,wire_length_um,2.27585e+06
pitta_idd,bench_cycles,48414
pitta_idd,bench_frame_cycles,4331
pitta_idd,bench_frame_interval_cycles,1083
pitta_idd,cell_area_um2,494288
pitta_idd,core_area_um2,8.56623e+06
pitta_idd,die_area_um2,8.73312e+06
pitta_idd,excepted_endpoints,1192
pitta_idd,exceptions,17
pitta_idd,hold_slack_ns,0.05018
pitta_idd,max_delays_ns,98.695
pitta_idd,period_ns,8.695
pitta_idd,power_mw,172.226
pitta_idd,setup_slack_ns,0.273842
pitta_idd,synth_cells,7390
pitta_idd,timed_endpoints,36157
pitta_idd,wire_length_um,1.06385e+06
