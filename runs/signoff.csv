name,figure,value
acq_engine,bench_cycles_per_pass,115568
acq_engine,cell_area_um2,649729
acq_engine,core_area_um2,4.42874e+06
acq_engine,die_area_um2,4.46805e+06
acq_engine,excepted_endpoints,2010
acq_engine,exceptions,16
acq_engine,hold_slack_ns,0.040062
acq_engine,max_delays_ns,77.333
acq_engine,period_ns,8.333
acq_engine,power_mw,57.5235
acq_engine,setup_slack_ns,0.306199
acq_engine,synth_cells,35855
acq_engine,timed_endpoints,19272
acq_engine,wire_length_um,3.61571e+06
