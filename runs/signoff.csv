name,figure,value
acq_engine,bench_cycles_per_pass,115568
acq_engine,cell_area_um2,665533
acq_engine,core_area_um2,4.42874e+06
acq_engine,die_area_um2,4.46805e+06
acq_engine,excepted_endpoints,2014
acq_engine,exceptions,16
acq_engine,hold_slack_ns,0.040561
acq_engine,max_delays_ns,77.333
acq_engine,period_ns,8.333
acq_engine,power_mw,57.9692
acq_engine,setup_slack_ns,0.192927
acq_engine,synth_cells,35988
acq_engine,timed_endpoints,19495
acq_engine,wire_length_um,3.62539e+06
