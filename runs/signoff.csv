name,figure,value
lze_engine,bench_cycles_per_byte,6.739
lze_engine,cell_area_um2,17915
lze_engine,core_area_um2,33752.9
lze_engine,die_area_um2,35402.9
lze_engine,excepted_endpoints,464
lze_engine,exceptions,16
lze_engine,hold_slack_ns,0.008757
lze_engine,max_delays_ns,6
lze_engine,period_ns,1.111
lze_engine,power_mw,104.803
lze_engine,setup_slack_ns,0.063263
lze_engine,synth_cells,101317
lze_engine,timed_endpoints,79286
lze_engine,wire_length_um,896114
