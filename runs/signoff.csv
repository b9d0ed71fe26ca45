name,figure,value
acq_engine,bench_cycles_per_pass,115561
acq_engine,cell_area_um2,630841
acq_engine,core_area_um2,4.42874e+06
acq_engine,die_area_um2,4.46805e+06
acq_engine,excepted_endpoints,2002
acq_engine,exceptions,16
acq_engine,hold_slack_ns,0.040361
acq_engine,max_delays_ns,79.093
acq_engine,period_ns,9.433
acq_engine,power_mw,49.9226
acq_engine,setup_slack_ns,0.663092
acq_engine,synth_cells,35441
acq_engine,timed_endpoints,19058
acq_engine,wire_length_um,3.57461e+06
acq_engine_eco,bench_cycles_per_pass,115561
acq_engine_eco,cell_area_um2,636308
acq_engine_eco,core_area_um2,4.42874e+06
acq_engine_eco,die_area_um2,4.46805e+06
acq_engine_eco,excepted_endpoints,2008
acq_engine_eco,exceptions,16
acq_engine_eco,hold_slack_ns,0.041225
acq_engine_eco,max_delays_ns,79.093
acq_engine_eco,period_ns,9.433
acq_engine_eco,power_mw,49.926
acq_engine_eco,setup_slack_ns,0.663201
acq_engine_eco,synth_cells,35369
acq_engine_eco,timed_endpoints,19074
acq_engine_eco,wire_length_um,3.57968e+06
