# functional mode

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair at the core period and both nets get buffered against the slew
# limit; sign-off holds them at their functional values.
if {[info exists ::env(FLOW_SDC)]} {
  # scan_en changes only for shift, at 40 ns, and test_mode only between
  # modes, so the flow gives their paths five core periods for setup and
  # keeps their hold check on the launch edge
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -end -from [get_ports {scan_en test_mode}]

  # With test_mode free, the reset pins reach the whole core through the
  # synchronizers' test bypass, which func holds off. The one real path from
  # each pin is a wire to its synchronizer's first stage, and sign-off
  # times it.
  set_false_path -from [get_ports {rst_n cfg_rst_n}]
} else {
  # test mode off: clock gates follow their enables, reset synchronizers work
  set_case_analysis 0 [get_ports test_mode]

  # scan shift off: flops capture their functional inputs
  set_case_analysis 0 [get_ports scan_en]
}
