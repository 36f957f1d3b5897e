# core clock, and scan shift on the same port
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  create_clock -name clk -period 7.5 [get_ports clk]
}
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
