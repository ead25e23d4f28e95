name,figure,value
cal_engine,bench_fit_cycles,3075
cal_engine,cell_area_um2,497586
cal_engine,core_area_um2,3.55565e+06
cal_engine,die_area_um2,3.63635e+06
cal_engine,excepted_endpoints,1968
cal_engine,exceptions,14
cal_engine,hold_slack_ns,0.016865
cal_engine,max_delays_ns,12
cal_engine,period_ns,12
cal_engine,power_mw,81.0498
cal_engine,setup_slack_ns,-0.410949
cal_engine,synth_cells,57111
cal_engine,timed_endpoints,29269
cal_engine,wire_length_um,2.56071e+06
