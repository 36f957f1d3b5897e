source flow/scripts/load.tcl

# one corner in this session
set corner $::env(CORNER)
read_libs $corner
read_db $build/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
estimate_parasitics -placement

# The model would count the clock port's driver and source latency into
# every arc; the top's own tree gives them instead.
set_drive 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
