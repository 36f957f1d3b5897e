# Wire parasitics for the estimates, set near what sign-off extracts: the
# platform's figures for each layer, the technology LEF's via resistance
# (ten times the platform's), and capacitance scaled as sign-off scales it,
# by 1.12 at the slow corner and 0.88 at the fast one. A session with one
# corner is a slow-corner session.
set handle [open $::env(PLATFORM_RC)]
set lines [split [read $handle] \n]
close $handle

foreach scene [sta::scenes] {
  set scale [expr {$scene eq "fast" ? 0.88 : 1.12}]
  set corner_option [expr {[llength [sta::scenes]] > 1 ? [list -corner $scene] : {}}]
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$corner_option
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
      set_wire_rc $kind -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$corner_option
    }
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-2 {*}$corner_option
  }
  set_layer_rc -via TopVia1 -resistance 4.0E-3 {*}$corner_option
  set_layer_rc -via TopVia2 -resistance 2.2E-3 {*}$corner_option
}
