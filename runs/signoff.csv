name,figure,value
mcdp_chan,bench_read_latency_cycles,11
mcdp_chan,bench_stream_beats_per_kcycle,979
mcdp_chan,cell_area_um2,551371
mcdp_chan,core_area_um2,1.49194e+06
mcdp_chan,die_area_um2,1.50843e+06
mcdp_chan,excepted_endpoints,0
mcdp_chan,exceptions,6
mcdp_chan,hold_slack_ns,0.048174
mcdp_chan,period_ns,7.5
mcdp_chan,power_mw,18.7584
mcdp_chan,setup_slack_ns,0.127517
mcdp_chan,synth_cells,19716
mcdp_chan,timed_endpoints,30288
mcdp_chan,wire_length_um,1.68675e+06
