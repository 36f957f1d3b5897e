# mcdp_chan: clk alone, in mode MODE (func, mbist or shift)
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} elseif {[info exists ::MODE]} {
  set mode $::MODE
} else {
  set mode func
}
set here [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $here/port_reference.sdc

source $here/mcdp_chan/clocks.sdc
source $here/mcdp_chan/$mode.sdc
source $here/mcdp_chan/corridor.sdc
source $here/mcdp_chan/dfi.sdc
source $here/mcdp_chan/test.sdc
