name,figure,value
cal_engine,bench_fit_cycles,3075
cal_engine,cell_area_um2,499180
cal_engine,core_area_um2,3.55565e+06
cal_engine,die_area_um2,3.63635e+06
cal_engine,excepted_endpoints,2008
cal_engine,exceptions,14
cal_engine,hold_slack_ns,-0.017705
cal_engine,max_delays_ns,12
cal_engine,period_ns,12
cal_engine,power_mw,76.8269
cal_engine,setup_slack_ns,-0.668326
cal_engine,synth_cells,57111
cal_engine,timed_endpoints,29260
cal_engine,wire_length_um,2.50808e+06
