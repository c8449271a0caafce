name,figure,value
sandbank_srs,bench_read_latency_max,4
sandbank_srs,bench_symbol_cycles,33433
sandbank_srs,bench_symbol_end_ns,46193
sandbank_srs,bench_symbol_start_ns,14666
sandbank_srs,cell_area_um2,9264.86
sandbank_srs,core_area_um2,31146.4
sandbank_srs,die_area_um2,31978
sandbank_srs,excepted_endpoints,332
sandbank_srs,exceptions,14
sandbank_srs,hold_slack_ns,0.005767
sandbank_srs,max_delays_ns,0.943
sandbank_srs,period_ns,0.943
sandbank_srs,power_mw,78.8913
sandbank_srs,setup_slack_ns,0.040116
sandbank_srs,synth_cells,51969
sandbank_srs,timed_endpoints,50550
sandbank_srs,wire_length_um,340977
sandbank_srs_compact,bench_read_latency_max,4
sandbank_srs_compact,bench_symbol_cycles,33433
sandbank_srs_compact,bench_symbol_end_ns,46193
sandbank_srs_compact,bench_symbol_start_ns,14666
sandbank_srs_compact,cell_area_um2,9090.15
sandbank_srs_compact,core_area_um2,27226.5
sandbank_srs_compact,die_area_um2,27954.5
sandbank_srs_compact,excepted_endpoints,332
sandbank_srs_compact,exceptions,14
sandbank_srs_compact,hold_slack_ns,0.005972
sandbank_srs_compact,max_delays_ns,0.943
sandbank_srs_compact,period_ns,0.943
sandbank_srs_compact,power_mw,78.6847
sandbank_srs_compact,setup_slack_ns,0.037223
sandbank_srs_compact,synth_cells,52196
sandbank_srs_compact,timed_endpoints,50550
sandbank_srs_compact,wire_length_um,327874
sandbank_srs_compact_lp,bench_gap_symbol_cycles,35291
sandbank_srs_compact_lp,bench_read_latency_max,4
sandbank_srs_compact_lp,bench_symbol_cycles,33433
sandbank_srs_compact_lp,bench_symbol_end_ns,46193
sandbank_srs_compact_lp,bench_symbol_start_ns,14666
sandbank_srs_compact_lp,cell_area_um2,9120.66
sandbank_srs_compact_lp,core_area_um2,27226.5
sandbank_srs_compact_lp,die_area_um2,27954.5
sandbank_srs_compact_lp,excepted_endpoints,332
sandbank_srs_compact_lp,exceptions,14
sandbank_srs_compact_lp,hold_slack_ns,0.005423
sandbank_srs_compact_lp,max_delays_ns,0.943
sandbank_srs_compact_lp,period_ns,0.943
sandbank_srs_compact_lp,power_mw,75.3228
sandbank_srs_compact_lp,setup_slack_ns,0.032436
sandbank_srs_compact_lp,synth_cells,51516
sandbank_srs_compact_lp,timed_endpoints,50752
sandbank_srs_compact_lp,wire_length_um,315884
sandbank_srs_eco1,bench_read_latency_max,4
sandbank_srs_eco1,bench_symbol_cycles,33433
sandbank_srs_eco1,bench_symbol_end_ns,46193
sandbank_srs_eco1,bench_symbol_start_ns,14666
sandbank_srs_eco1,cell_area_um2,9265.39
sandbank_srs_eco1,core_area_um2,31146.4
sandbank_srs_eco1,die_area_um2,31978
sandbank_srs_eco1,excepted_endpoints,332
sandbank_srs_eco1,exceptions,14
sandbank_srs_eco1,hold_slack_ns,0.005767
sandbank_srs_eco1,max_delays_ns,0.943
sandbank_srs_eco1,period_ns,0.943
sandbank_srs_eco1,power_mw,78.8913
sandbank_srs_eco1,setup_slack_ns,0.040116
sandbank_srs_eco1,synth_cells,52196
sandbank_srs_eco1,timed_endpoints,50550
sandbank_srs_eco1,wire_length_um,340993
sandbank_srs_fast,bench_gap_symbol_cycles,35291
sandbank_srs_fast,bench_read_latency_max,4
sandbank_srs_fast,bench_symbol_cycles,33433
sandbank_srs_fast,bench_symbol_end_ns,42516
sandbank_srs_fast,bench_symbol_start_ns,14666
sandbank_srs_fast,cell_area_um2,9303.31
sandbank_srs_fast,core_area_um2,27226.5
sandbank_srs_fast,die_area_um2,27954.5
sandbank_srs_fast,excepted_endpoints,332
sandbank_srs_fast,exceptions,14
sandbank_srs_fast,hold_slack_ns,0.00678
sandbank_srs_fast,max_delays_ns,0.833
sandbank_srs_fast,period_ns,0.833
sandbank_srs_fast,power_mw,82.4397
sandbank_srs_fast,setup_slack_ns,0.027317
sandbank_srs_fast,synth_cells,52615
sandbank_srs_fast,timed_endpoints,50752
sandbank_srs_fast,wire_length_um,322684
sandbank_srs_present,bench_gap_symbol_cycles,35291
sandbank_srs_present,bench_read_latency_max,4
sandbank_srs_present,bench_symbol_cycles,33433
sandbank_srs_present,bench_symbol_end_ns,46193
sandbank_srs_present,bench_symbol_start_ns,14666
sandbank_srs_present,cell_area_um2,9300.09
sandbank_srs_present,core_area_um2,31146.4
sandbank_srs_present,die_area_um2,31978
sandbank_srs_present,excepted_endpoints,332
sandbank_srs_present,exceptions,14
sandbank_srs_present,hold_slack_ns,0.000721
sandbank_srs_present,max_delays_ns,0.943
sandbank_srs_present,period_ns,0.943
sandbank_srs_present,power_mw,78.9228
sandbank_srs_present,setup_slack_ns,0.036542
sandbank_srs_present,synth_cells,53181
sandbank_srs_present,timed_endpoints,50610
sandbank_srs_present,wire_length_um,341843
sandbank_srs_six,bench_gap_symbol_cycles,35291
sandbank_srs_six,bench_read_latency_max,4
sandbank_srs_six,bench_symbol_cycles,33433
sandbank_srs_six,bench_symbol_end_ns,46193
sandbank_srs_six,bench_symbol_start_ns,14666
sandbank_srs_six,cell_area_um2,9763.69
sandbank_srs_six,core_area_um2,27226.5
sandbank_srs_six,die_area_um2,27954.5
sandbank_srs_six,excepted_endpoints,332
sandbank_srs_six,exceptions,14
sandbank_srs_six,hold_slack_ns,0.00438
sandbank_srs_six,max_delays_ns,0.943
sandbank_srs_six,period_ns,0.943
sandbank_srs_six,power_mw,76.3755
sandbank_srs_six,setup_slack_ns,0.0287
sandbank_srs_six,synth_cells,55284
sandbank_srs_six,timed_endpoints,53712
sandbank_srs_six,wire_length_um,337426
