# One mode's constraints at one corner as plain SDC, resolved on the final
# database
source flow/scripts/load.tcl

# Sign-off reads the constraints without the flow's exceptions, so the
# written file holds what sign-off times.
unset ::env(FLOW_SDC)

# One corner a session, as sign-off times them: each port budget counts from
# the register nearest that corner's mean clock arrival, which need not be
# the register nearest another corner's mean (with all three corners loaded,
# run T24's typical setup read 0.030 ns from sign-off's).
set corner $::env(CORNER)
read_libs $corner
read_db $::env(DATABASE)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp -digits 4 $::env(OUTPUT)

# the references chosen, for the log
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "reference $key"
}
