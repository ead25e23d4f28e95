name,figure,value
cal_engine,bench_fit_cycles,3075
cal_engine,cell_area_um2,499944
cal_engine,core_area_um2,3.59078e+06
cal_engine,die_area_um2,3.67187e+06
cal_engine,excepted_endpoints,1956
cal_engine,exceptions,16
cal_engine,hold_slack_ns,0.036032
cal_engine,max_delays_ns,12
cal_engine,period_ns,12
cal_engine,power_mw,81.1256
cal_engine,setup_slack_ns,0.172269
cal_engine,synth_cells,57202
cal_engine,timed_endpoints,29378
cal_engine,wire_length_um,2.62964e+06
