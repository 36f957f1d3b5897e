# functional mode

# test mode off: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that shift paths get hold repair at the
# core period; sign-off holds it at its functional value.
if {[info exists ::env(FLOW_SDC)]} {
  # scan_en changes only for shift, at 40 ns, so the flow gives its paths
  # five core periods for setup and keeps their hold check on the launch edge
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -end -from [get_ports scan_en]
} else {
  # scan shift off: flops capture their functional inputs
  set_case_analysis 0 [get_ports scan_en]
}
