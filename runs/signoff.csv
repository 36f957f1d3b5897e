name,figure,value
mcdp_chan,bench_read_latency_cycles,11
mcdp_chan,bench_read_stream_beats_per_kcycle,984
mcdp_chan,bench_stream_beats_per_kcycle,979
mcdp_chan,bench_workload_beats_per_kcycle,508
mcdp_chan,cell_area_um2,528281
mcdp_chan,core_area_um2,1.6069e+06
mcdp_chan,die_area_um2,1.62418e+06
mcdp_chan,excepted_endpoints,0
mcdp_chan,exceptions,6
mcdp_chan,hold_slack_ns,0.049873
mcdp_chan,period_ns,7.5
mcdp_chan,power_mw,17.8182
mcdp_chan,setup_slack_ns,0.39038
mcdp_chan,synth_cells,19642
mcdp_chan,timed_endpoints,30288
mcdp_chan,wire_length_um,1.70874e+06
mcdp_top,bench_read_latency_cycles,11
mcdp_top,bench_read_stream_beats_per_kcycle,984
mcdp_top,bench_stream_beats_per_kcycle,979
mcdp_top,bench_workload_beats_per_kcycle,508
mcdp_top,cell_area_um2,967785
mcdp_top,core_area_um2,9.00588e+06
mcdp_top,die_area_um2,9.16987e+06
mcdp_top,die_aspect,3
mcdp_top,excepted_endpoints,200
mcdp_top,exceptions,8
mcdp_top,hold_slack_ns,0.048444
mcdp_top,multicycles,3
mcdp_top,period_ns,7.5
mcdp_top,power_mw,100.858
mcdp_top,setup_slack_ns,0.306851
mcdp_top,synth_cells,24350
mcdp_top,timed_endpoints,53274
mcdp_top,wire_length_um,4.71065e+06
