name,figure,value
sic_bank,bench_ascending_symbol_cycles,5450
sic_bank,bench_ascending_update_interval_cycles,236
sic_bank,bench_interleaved_w_distance_rms_lsb,1.78
sic_bank,bench_interleaved_w_distance_worst_lsb,4
sic_bank,bench_isolated_offset_cycles,76
sic_bank,bench_round_trip_bank0_cycles,52
sic_bank,bench_round_trip_bank1_cycles,52
sic_bank,bench_round_trip_bank2_cycles,52
sic_bank,bench_round_trip_bank3_cycles,52
sic_bank,bench_round_trip_cycles,52
sic_bank,bench_round_trip_spread_cycles,0
sic_bank,bench_symbol_cycles,33092
sic_bank,bench_update_interval_cycles,86
sic_bank,cell_area_um2,7986.01
sic_bank,core_area_um2,25728.5
sic_bank,die_area_um2,26077.8
sic_bank,excepted_endpoints,0
sic_bank,exceptions,4
sic_bank,hold_slack_ns,0.001145
sic_bank,period_ns,1
sic_bank,power_mw,28.7896
sic_bank,setup_slack_ns,0.01238
sic_bank,synth_cells,54029
sic_bank,timed_endpoints,26618
sic_bank,wire_length_um,480804
sic_top,bench_ascending_symbol_cycles,5450
sic_top,bench_ascending_update_interval_cycles,236
sic_top,bench_interleaved_w_distance_rms_lsb,1.78
sic_top,bench_interleaved_w_distance_worst_lsb,4
sic_top,bench_isolated_offset_cycles,76
sic_top,bench_round_trip_bank0_cycles,52
sic_top,bench_round_trip_bank1_cycles,52
sic_top,bench_round_trip_bank2_cycles,52
sic_top,bench_round_trip_bank3_cycles,52
sic_top,bench_round_trip_cycles,52
sic_top,bench_round_trip_spread_cycles,0
sic_top,bench_symbol_cycles,33092
sic_top,bench_update_interval_cycles,86
sic_top,cell_area_um2,1707.52
sic_top,core_area_um2,153930
sic_top,die_area_um2,155132
sic_top,excepted_endpoints,324
sic_top,exceptions,10
sic_top,hold_slack_ns,0.001926
sic_top,max_delays_ns,1
sic_top,period_ns,1
sic_top,power_mw,152.628
sic_top,setup_slack_ns,0.025599
sic_top,synth_cells,7572
sic_top,timed_endpoints,13284
sic_top,wire_length_um,217646
sic_weight,bench_ascending_symbol_cycles,5450
sic_weight,bench_ascending_update_interval_cycles,236
sic_weight,bench_interleaved_w_distance_rms_lsb,1.78
sic_weight,bench_interleaved_w_distance_worst_lsb,4
sic_weight,bench_isolated_offset_cycles,76
sic_weight,bench_round_trip_bank0_cycles,52
sic_weight,bench_round_trip_bank1_cycles,52
sic_weight,bench_round_trip_bank2_cycles,52
sic_weight,bench_round_trip_bank3_cycles,52
sic_weight,bench_round_trip_cycles,52
sic_weight,bench_round_trip_spread_cycles,0
sic_weight,bench_symbol_cycles,33092
sic_weight,bench_update_interval_cycles,86
sic_weight,cell_area_um2,5449.71
sic_weight,core_area_um2,20771.7
sic_weight,die_area_um2,21092.8
sic_weight,excepted_endpoints,16
sic_weight,exceptions,6
sic_weight,hold_slack_ns,0.001387
sic_weight,max_delays_ns,1
sic_weight,period_ns,1
sic_weight,power_mw,33.3667
sic_weight,setup_slack_ns,0.011761
sic_weight,synth_cells,33502
sic_weight,timed_endpoints,18404
sic_weight,wire_length_um,296049
