name,figure,value
mcdp_chan,bench_full_load_beats_per_kcycle,861
mcdp_chan,bench_full_load_from_ns,70564
mcdp_chan,bench_full_load_occupancy_pct,96.9
mcdp_chan,bench_full_load_to_ns,101764
mcdp_chan,bench_mixed_beats_per_kcycle,711
mcdp_chan,bench_one_channel_beats_per_kcycle,215
mcdp_chan,bench_one_channel_from_ns,70564
mcdp_chan,bench_one_channel_occupancy_pct,96.9
mcdp_chan,bench_one_channel_to_ns,101764
mcdp_chan,bench_read_latency_cycles,11
mcdp_chan,bench_read_stream_beats_per_kcycle,984
mcdp_chan,bench_stream_beats_per_kcycle,979
mcdp_chan,cell_area_um2,533620
mcdp_chan,core_area_um2,1.6069e+06
mcdp_chan,die_area_um2,1.62418e+06
mcdp_chan,excepted_endpoints,0
mcdp_chan,exceptions,6
mcdp_chan,hold_slack_ns,0.048853
mcdp_chan,period_ns,7.5
mcdp_chan,power_mw,27.236
mcdp_chan,setup_slack_ns,0.246503
mcdp_chan,synth_cells,20048
mcdp_chan,timed_endpoints,30117
mcdp_chan,wire_length_um,1.70121e+06
mcdp_top,bench_full_load_beats_per_kcycle,861
mcdp_top,bench_full_load_from_ns,70564
mcdp_top,bench_full_load_occupancy_pct,96.9
mcdp_top,bench_full_load_to_ns,101764
mcdp_top,bench_mixed_beats_per_kcycle,711
mcdp_top,bench_one_channel_beats_per_kcycle,215
mcdp_top,bench_one_channel_from_ns,70564
mcdp_top,bench_one_channel_occupancy_pct,96.9
mcdp_top,bench_one_channel_to_ns,101764
mcdp_top,bench_read_latency_cycles,11
mcdp_top,bench_read_stream_beats_per_kcycle,984
mcdp_top,bench_stream_beats_per_kcycle,979
mcdp_top,cell_area_um2,986346
mcdp_top,core_area_um2,9.00588e+06
mcdp_top,die_area_um2,9.16987e+06
mcdp_top,die_aspect,3
mcdp_top,excepted_endpoints,204
mcdp_top,exceptions,8
mcdp_top,hold_slack_ns,0.048729
mcdp_top,multicycles,3
mcdp_top,period_ns,7.5
mcdp_top,power_mw,150.95
mcdp_top,setup_slack_ns,0.31199
mcdp_top,synth_cells,25007
mcdp_top,timed_endpoints,55391
mcdp_top,wire_length_um,4.65585e+06
mcdp_top_eco,bench_full_load_beats_per_kcycle,827
mcdp_top_eco,bench_full_load_from_ns,70564
mcdp_top_eco,bench_full_load_occupancy_pct,93.2
mcdp_top_eco,bench_full_load_to_ns,101764
mcdp_top_eco,bench_mixed_beats_per_kcycle,661
mcdp_top_eco,bench_one_channel_beats_per_kcycle,215
mcdp_top_eco,bench_one_channel_from_ns,70564
mcdp_top_eco,bench_one_channel_occupancy_pct,96.9
mcdp_top_eco,bench_one_channel_to_ns,101764
mcdp_top_eco,bench_read_latency_cycles,11
mcdp_top_eco,bench_read_stream_beats_per_kcycle,984
mcdp_top_eco,bench_stream_beats_per_kcycle,979
mcdp_top_eco,cell_area_um2,990419
mcdp_top_eco,core_area_um2,9.00588e+06
mcdp_top_eco,die_area_um2,9.16987e+06
mcdp_top_eco,die_aspect,3
mcdp_top_eco,excepted_endpoints,204
mcdp_top_eco,exceptions,8
mcdp_top_eco,hold_slack_ns,0.050117
mcdp_top_eco,multicycles,3
mcdp_top_eco,period_ns,7.5
mcdp_top_eco,power_mw,149.008
mcdp_top_eco,setup_slack_ns,0.09378
mcdp_top_eco,synth_cells,24579
mcdp_top_eco,timed_endpoints,53559
mcdp_top_eco,wire_length_um,4.89713e+06
