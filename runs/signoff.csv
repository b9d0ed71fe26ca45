name,figure,value
acq_engine,bench_cycles_per_pass,115561
acq_engine,cell_area_um2,625306
acq_engine,core_area_um2,4.42874e+06
acq_engine,die_area_um2,4.46805e+06
acq_engine,excepted_endpoints,2000
acq_engine,exceptions,16
acq_engine,hold_slack_ns,0.0241
acq_engine,max_delays_ns,79.093
acq_engine,period_ns,9.433
acq_engine,power_mw,50.207
acq_engine,setup_slack_ns,0.653849
acq_engine,synth_cells,35440
acq_engine,timed_endpoints,18492
acq_engine,wire_length_um,3.45175e+06
