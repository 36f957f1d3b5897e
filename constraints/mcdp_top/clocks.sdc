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

# The bridge's registers toward the register file load only on the core
# edge that ends a late half, which is also a cfg_clk edge, so the register
# file takes each value a whole cfg_clk period later. An assertion in the
# bridge checks that they never change on another edge.
if {$mode ne "shift"} {
  set bridge_to_cfg [get_cells {u_ctrl.u_bridge.access_ack* u_ctrl.u_bridge.apply_done*
    u_ctrl.u_bridge.core_events* u_ctrl.u_bridge.status_*}]
  # setup on the next cfg_clk edge but one from the launching core edge
  set_multicycle_path -setup 2 -start -from $bridge_to_cfg -to [get_clocks cfg_clk]
  # hold kept on the shared edge
  set_multicycle_path -hold 1 -start -from $bridge_to_cfg -to [get_clocks cfg_clk]
}
