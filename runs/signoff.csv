name,figure,value
cal_engine,bench_fit_cycles,3075
cal_engine,cell_area_um2,503821
cal_engine,core_area_um2,3.59078e+06
cal_engine,die_area_um2,3.67187e+06
cal_engine,excepted_endpoints,1924
cal_engine,exceptions,16
cal_engine,hold_slack_ns,0.035075
cal_engine,max_delays_ns,12
cal_engine,period_ns,12
cal_engine,power_mw,81.9502
cal_engine,setup_slack_ns,0.09446
cal_engine,synth_cells,57126
cal_engine,timed_endpoints,29325
cal_engine,wire_length_um,2.68349e+06
