# scan shift at 40 ns on both clocks

# test mode on: every clock gate is open and the reset synchronizers pass
# rst_n and cfg_rst_n straight through
set_case_analysis 1 [get_ports test_mode]
# shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
