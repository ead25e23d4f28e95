name,figure,value
cal_engine,bench_fit_cycles,3075
cal_engine,cell_area_um2,509116
cal_engine,core_area_um2,3.59078e+06
cal_engine,die_area_um2,3.67187e+06
cal_engine,excepted_endpoints,1948
cal_engine,exceptions,16
cal_engine,hold_slack_ns,0.043899
cal_engine,max_delays_ns,12
cal_engine,period_ns,12
cal_engine,power_mw,83.0385
cal_engine,setup_slack_ns,0.035042
cal_engine,synth_cells,57126
cal_engine,timed_endpoints,29337
cal_engine,wire_length_um,2.67925e+06
