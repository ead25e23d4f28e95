name,figure,value
cal_engine,bench_fit_cycles,3075
cal_engine,cell_area_um2,495066
cal_engine,core_area_um2,3.47411e+06
cal_engine,die_area_um2,3.55388e+06
cal_engine,excepted_endpoints,1886
cal_engine,exceptions,14
cal_engine,hold_slack_ns,-0.68139
cal_engine,max_delays_ns,12
cal_engine,period_ns,12
cal_engine,power_mw,77.2792
cal_engine,setup_slack_ns,-2.24016
cal_engine,synth_cells,57111
cal_engine,timed_endpoints,29199
cal_engine,wire_length_um,2.77791e+06
