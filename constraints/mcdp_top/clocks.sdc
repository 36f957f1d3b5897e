# core and configuration clocks, and scan shift on both ports

# cfg_clk rises with every other clk edge from the same source, so the
# register bridge is timed as ordinary synchronous paths
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
} else {
  create_clock -name clk -period 7.5 [get_ports clk]
  create_clock -name cfg_clk -period 15.0 -waveform {0.0 7.5} [get_ports cfg_clk]
}
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {clk cfg_clk}]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
