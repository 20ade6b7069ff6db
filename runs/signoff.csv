name,figure,value
lze_engine,bench_cycles_per_byte,6.739
lze_engine,cell_area_um2,16839.6
lze_engine,core_area_um2,32080
lze_engine,die_area_um2,33688.7
lze_engine,excepted_endpoints,464
lze_engine,exceptions,16
lze_engine,hold_slack_ns,0.008285
lze_engine,max_delays_ns,6
lze_engine,period_ns,1.111
lze_engine,power_mw,105.919
lze_engine,setup_slack_ns,0.074753
lze_engine,synth_cells,93825
lze_engine,timed_endpoints,79286
lze_engine,wire_length_um,854007
lze_engine_eco,bench_cycles_per_byte,6.739
lze_engine_eco,cell_area_um2,20355.1
lze_engine_eco,core_area_um2,32080
lze_engine_eco,die_area_um2,33688.7
lze_engine_eco,excepted_endpoints,464
lze_engine_eco,exceptions,16
lze_engine_eco,hold_slack_ns,0.008418
lze_engine_eco,max_delays_ns,6
lze_engine_eco,period_ns,1.111
lze_engine_eco,power_mw,107.29
lze_engine_eco,setup_slack_ns,0.024051
lze_engine_eco,synth_cells,93825
lze_engine_eco,timed_endpoints,79286
lze_engine_eco,wire_length_um,927285
