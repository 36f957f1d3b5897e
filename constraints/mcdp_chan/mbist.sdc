# memory BIST at the core clock

# No port selects MBIST: the engine is started from the registers and runs on
# clk, so the test ports hold their functional values, as in func.
# test mode off: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# scan shift off: flops capture their functional inputs
set_case_analysis 0 [get_ports scan_en]
