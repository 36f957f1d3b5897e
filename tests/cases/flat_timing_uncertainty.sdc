# mcdp_top with 3 ns of setup uncertainty, which the core paths can't meet
source [file join [file dirname [file normalize [info script]]] .. .. constraints mcdp_top.sdc]
set_clock_uncertainty -setup 3.0 [all_clocks]
