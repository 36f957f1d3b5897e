# mcdp_top: clk and cfg_clk, in mode MODE (func, mbist or shift)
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

source $here/mcdp_top/clocks.sdc
source $here/mcdp_top/$mode.sdc
source $here/mcdp_top/axi.sdc
source $here/mcdp_top/dfi.sdc
source $here/mcdp_top/axil.sdc
source $here/mcdp_top/test.sdc
