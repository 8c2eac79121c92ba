name,figure,value
roi_engine,bench_lane_words_per_cycle,2
roi_engine,cell_area_um2,1.1421e+06
roi_engine,core_area_um2,3.55428e+06
roi_engine,die_area_um2,3.64225e+06
roi_engine,excepted_endpoints,328
roi_engine,exceptions,10
roi_engine,hold_slack_ns,0.12446
roi_engine,max_delays_ns,2
roi_engine,period_ns,8.695
roi_engine,power_mw,39.2737
roi_engine,setup_slack_ns,0.251502
roi_engine,synth_cells,44447
roi_engine,timed_endpoints,45484
roi_engine,wire_length_um,4.5371e+06
roi_engine_120,bench_lane_words_per_cycle,2
roi_engine_120,cell_area_um2,1.16748e+06
roi_engine_120,core_area_um2,3.55428e+06
roi_engine_120,die_area_um2,3.64225e+06
roi_engine_120,excepted_endpoints,328
roi_engine_120,exceptions,10
roi_engine_120,hold_slack_ns,0.103303
roi_engine_120,max_delays_ns,2
roi_engine_120,period_ns,8.333
roi_engine_120,power_mw,29.5057
roi_engine_120,setup_slack_ns,0.214402
roi_engine_120,synth_cells,41551
roi_engine_120,timed_endpoints,46350
roi_engine_120,wire_length_um,4.80582e+06
roi_engine_compact,bench_lane_words_per_cycle,2
roi_engine_compact,cell_area_um2,1.18769e+06
roi_engine_compact,core_area_um2,2.82931e+06
roi_engine_compact,die_area_um2,2.90786e+06
roi_engine_compact,excepted_endpoints,328
roi_engine_compact,exceptions,10
roi_engine_compact,hold_slack_ns,0.105104
roi_engine_compact,max_delays_ns,2
roi_engine_compact,period_ns,8.333
roi_engine_compact,power_mw,30.0213
roi_engine_compact,setup_slack_ns,0.230098
roi_engine_compact,synth_cells,41549
roi_engine_compact,timed_endpoints,46354
roi_engine_compact,wire_length_um,4.56004e+06
roi_engine_eco1,bench_lane_words_per_cycle,2
roi_engine_eco1,cell_area_um2,1.16391e+06
roi_engine_eco1,core_area_um2,3.55428e+06
roi_engine_eco1,die_area_um2,3.64225e+06
roi_engine_eco1,excepted_endpoints,328
roi_engine_eco1,exceptions,10
roi_engine_eco1,hold_slack_ns,0.12446
roi_engine_eco1,max_delays_ns,2
roi_engine_eco1,period_ns,8.695
roi_engine_eco1,power_mw,40.5168
roi_engine_eco1,setup_slack_ns,0.195059
roi_engine_eco1,synth_cells,45714
roi_engine_eco1,timed_endpoints,46180
roi_engine_eco1,wire_length_um,4.66364e+06
roi_engine_eco2,bench_lane_words_per_cycle,2
roi_engine_eco2,cell_area_um2,1.15946e+06
roi_engine_eco2,core_area_um2,3.55428e+06
roi_engine_eco2,die_area_um2,3.64225e+06
roi_engine_eco2,excepted_endpoints,328
roi_engine_eco2,exceptions,10
roi_engine_eco2,hold_slack_ns,0.117346
roi_engine_eco2,max_delays_ns,2
roi_engine_eco2,period_ns,8.333
roi_engine_eco2,power_mw,29.2038
roi_engine_eco2,setup_slack_ns,0.141241
roi_engine_eco2,synth_cells,41416
roi_engine_eco2,timed_endpoints,46342
roi_engine_eco2,wire_length_um,4.7095e+06
