# The register that the ports' budgets count from (see the integration notes,
# Port budgets).
#
# Sign-off reads one corner a session and takes, with at_mean_arrival, the
# register nearest that corner's mean clock arrival. The flow's sessions hold
# the slow and the fast corner together, and there at_mean_arrival takes the
# register nearest both means at once: in run T13 that register sat 0.129 ns
# before the slow corner's mean, so that the flow read +0.100 ns on the path
# from axi_rready that sign-off read at -0.029 ns. In the flow, the budgets
# count from the register nearest the slow corner's mean instead. On T13 the
# flow then read sign-off's setup slack at the slow corner on every port path
# (-0.03 ns from axi_rready) and its hold slack at the fast corner within
# 0.01 ns, in and out.
proc port_reference {clock} {
  if {![info exists ::env(FLOW_SDC)]} {
    return [at_mean_arrival $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name $corner]} {
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
  }
  if {![llength $ranked]} {
    error "port_reference: $name reaches no register upright at the $corner corner"
  }
  return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}
