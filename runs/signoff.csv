name,figure,value
lze_engine,bench_cycles_per_byte,6.739
lze_engine,cell_area_um2,16988.5
lze_engine,core_area_um2,32080
lze_engine,die_area_um2,33688.7
lze_engine,excepted_endpoints,464
lze_engine,exceptions,16
lze_engine,hold_slack_ns,0.007359
lze_engine,max_delays_ns,6
lze_engine,period_ns,1.111
lze_engine,power_mw,105.766
lze_engine,setup_slack_ns,0.067361
lze_engine,synth_cells,95776
lze_engine,timed_endpoints,79286
lze_engine,wire_length_um,862003
lze_engine_eco,bench_cycles_per_byte,6.739
lze_engine_eco,cell_area_um2,20611
lze_engine_eco,core_area_um2,32080
lze_engine_eco,die_area_um2,33688.7
lze_engine_eco,excepted_endpoints,464
lze_engine_eco,exceptions,16
lze_engine_eco,hold_slack_ns,0.006933
lze_engine_eco,max_delays_ns,6
lze_engine_eco,period_ns,1.111
lze_engine_eco,power_mw,107.399
lze_engine_eco,setup_slack_ns,0.035049
lze_engine_eco,synth_cells,95776
lze_engine_eco,timed_endpoints,79286
lze_engine_eco,wire_length_um,933636
