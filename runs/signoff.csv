name,figure,value
roif,bench_cycles,207448
roif,bench_lanes,5
roif,bench_triplet_tests_per_cycle,17.259
roif,bench_window_end_ns,1.35498e+06
roif,bench_window_start_ns,24237.6
roif,cell_area_um2,643580
roif,core_area_um2,6.80908e+06
roif,die_area_um2,6.90362e+06
roif,excepted_endpoints,8
roif,exceptions,10
roif,hold_slack_ns,0.084077
roif,lane_utilization_pct,86.295
roif,max_delays_ns,59.998
roif,period_ns,6.666
roif,power_mw,150.63
roif,setup_slack_ns,0.230342
roif,synth_cells,23273
roif,timed_endpoints,27380
roif,triplet_tests_per_cycle,17.259
roif,wire_length_um,2.18034e+06
roif_165,bench_cycles,207466
roif_165,bench_discard_cycles_after_last_kept,4200
roif_165,bench_discard_cycles_ready_high,4210
roif_165,bench_lanes,5
roif_165,bench_triplet_tests_per_cycle,17.259
roif_165,bench_triplet_tests_per_cycle_limited,17.336
roif_165,bench_triplet_tests_per_cycle_unlimited,17.31
roif_165,bench_window_end_ns,1.23186e+06
roif_165,bench_window_start_ns,22088.7
roif_165,cell_area_um2,678139
roif_165,core_area_um2,6.80908e+06
roif_165,die_area_um2,6.90362e+06
roif_165,excepted_endpoints,8
roif_165,exceptions,10
roif_165,hold_slack_ns,0.093378
roif_165,lane_utilization_pct,86.295
roif_165,max_delays_ns,52.12
roif_165,period_ns,6.06
roif_165,power_mw,130.003
roif_165,setup_slack_ns,0.234169
roif_165,synth_cells,20549
roif_165,timed_endpoints,29968
roif_165,triplet_tests_per_cycle,17.259
roif_165,wire_length_um,2.31499e+06
roif_eco,bench_cycles,207468
roif_eco,bench_discard_cycles_after_last_kept,4199
roif_eco,bench_discard_cycles_ready_high,4210
roif_eco,bench_lanes,5
roif_eco,bench_triplet_tests_per_cycle,17.259
roif_eco,bench_triplet_tests_per_cycle_limited,17.336
roif_eco,bench_triplet_tests_per_cycle_unlimited,17.31
roif_eco,bench_window_end_ns,1.35505e+06
roif_eco,bench_window_start_ns,24304.2
roif_eco,cell_area_um2,656408
roif_eco,core_area_um2,6.80908e+06
roif_eco,die_area_um2,6.90362e+06
roif_eco,excepted_endpoints,8
roif_eco,exceptions,10
roif_eco,hold_slack_ns,0.06531
roif_eco,lane_utilization_pct,86.295
roif_eco,max_delays_ns,59.998
roif_eco,period_ns,6.666
roif_eco,power_mw,151.398
roif_eco,setup_slack_ns,0.224516
roif_eco,synth_cells,23640
roif_eco,timed_endpoints,27745
roif_eco,triplet_tests_per_cycle,17.259
roif_eco,wire_length_um,2.35353e+06
roif_lp,bench_cycles,207468
roif_lp,bench_discard_cycles_after_last_kept,4199
roif_lp,bench_discard_cycles_ready_high,4210
roif_lp,bench_lanes,5
roif_lp,bench_triplet_tests_per_cycle,17.259
roif_lp,bench_triplet_tests_per_cycle_limited,17.336
roif_lp,bench_triplet_tests_per_cycle_unlimited,17.31
roif_lp,bench_window_end_ns,1.35505e+06
roif_lp,bench_window_start_ns,24304.2
roif_lp,cell_area_um2,695427
roif_lp,core_area_um2,6.80908e+06
roif_lp,die_area_um2,6.90362e+06
roif_lp,excepted_endpoints,8
roif_lp,exceptions,10
roif_lp,hold_slack_ns,0.095429
roif_lp,lane_utilization_pct,86.295
roif_lp,max_delays_ns,59.998
roif_lp,period_ns,6.666
roif_lp,power_mw,124.197
roif_lp,setup_slack_ns,0.262707
roif_lp,synth_cells,24600
roif_lp,timed_endpoints,29841
roif_lp,triplet_tests_per_cycle,17.259
roif_lp,wire_length_um,2.37156e+06
sector_engine,bench_cycles,207448
sector_engine,bench_lanes,5
sector_engine,bench_triplet_tests_per_cycle,17.259
sector_engine,bench_window_end_ns,1.35498e+06
sector_engine,bench_window_start_ns,24237.6
sector_engine,cell_area_um2,511254
sector_engine,core_area_um2,1.28633e+06
sector_engine,die_area_um2,1.3266e+06
sector_engine,excepted_endpoints,0
sector_engine,exceptions,2
sector_engine,hold_slack_ns,0.069607
sector_engine,period_ns,6.666
sector_engine,power_mw,30.3993
sector_engine,setup_slack_ns,0.329979
sector_engine,synth_cells,29285
sector_engine,timed_endpoints,14618
sector_engine,wire_length_um,1.51576e+06
sector_engine_165,bench_cycles,207466
sector_engine_165,bench_discard_cycles_after_last_kept,4200
sector_engine_165,bench_discard_cycles_ready_high,4210
sector_engine_165,bench_lanes,5
sector_engine_165,bench_triplet_tests_per_cycle,17.259
sector_engine_165,bench_triplet_tests_per_cycle_limited,17.336
sector_engine_165,bench_triplet_tests_per_cycle_unlimited,17.31
sector_engine_165,bench_window_end_ns,1.23186e+06
sector_engine_165,bench_window_start_ns,22088.7
sector_engine_165,cell_area_um2,494888
sector_engine_165,core_area_um2,1.28633e+06
sector_engine_165,die_area_um2,1.3266e+06
sector_engine_165,excepted_endpoints,0
sector_engine_165,exceptions,2
sector_engine_165,hold_slack_ns,0.0682
sector_engine_165,period_ns,6.06
sector_engine_165,power_mw,27.6953
sector_engine_165,setup_slack_ns,0.22111
sector_engine_165,synth_cells,28497
sector_engine_165,timed_endpoints,12484
sector_engine_165,wire_length_um,1.45729e+06
sector_engine_lp,bench_cycles,207468
sector_engine_lp,bench_discard_cycles_after_last_kept,4199
sector_engine_lp,bench_discard_cycles_ready_high,4210
sector_engine_lp,bench_lanes,5
sector_engine_lp,bench_triplet_tests_per_cycle,17.259
sector_engine_lp,bench_triplet_tests_per_cycle_limited,17.336
sector_engine_lp,bench_triplet_tests_per_cycle_unlimited,17.31
sector_engine_lp,bench_window_end_ns,1.35505e+06
sector_engine_lp,bench_window_start_ns,24304.2
sector_engine_lp,cell_area_um2,510672
sector_engine_lp,core_area_um2,1.28633e+06
sector_engine_lp,die_area_um2,1.3266e+06
sector_engine_lp,excepted_endpoints,0
sector_engine_lp,exceptions,2
sector_engine_lp,hold_slack_ns,0.075127
sector_engine_lp,period_ns,6.666
sector_engine_lp,power_mw,26.7664
sector_engine_lp,setup_slack_ns,0.336561
sector_engine_lp,synth_cells,29132
sector_engine_lp,timed_endpoints,14345
sector_engine_lp,wire_length_um,1.5118e+06
