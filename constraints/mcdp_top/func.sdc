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
  # synchronizers' test bypass, which func holds off: those paths are false.
  # The one real path from each pin is a wire to its synchronizer's first
  # stage, and the flow times and repairs it as sign-off times it. The
  # bypass gate's pin is found by walking from the port through buffers
  # (the port's own, repair and hold buffers), since the gate's name is
  # synthesis's.
  foreach port {rst_n cfg_rst_n} {
    set bypass {}
    set nets [get_nets $port]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} [get_property $cell ref_name]]} {
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            lappend nets [get_nets -of_objects $out]
          }
        } elseif {![string match {*reset_sync.stage\[0\]*} [get_full_name $cell]]} {
          lappend bypass $pin
        }
      }
    }
    if {[llength $bypass] == 0} {
      error "func.sdc: no test bypass found behind $port"
    }
    set_false_path -from [get_ports $port] -through $bypass
  }
} else {
  # test mode off: clock gates follow their enables, reset synchronizers work
  set_case_analysis 0 [get_ports test_mode]

  # scan shift off: flops capture their functional inputs
  set_case_analysis 0 [get_ports scan_en]
}
