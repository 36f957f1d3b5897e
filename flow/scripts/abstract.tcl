source flow/scripts/load.tcl
source flow/scripts/view_derate.tcl

# One corner in this session: with several loaded, every view gets the slow
# corner's clock-to-output.
set corner $::env(CORNER)
read_libs $corner
read_db $build/6_final.odb

# The view's arcs must not count the ports' driving cells, which the top
# brings itself: the SDC is read with set_driving_cell turned off.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
read_corner_spefs $build/6_final $corner

# the top's own tree gives the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

# the SDC's derates, which write_timing_model leaves out, folded into the
# setup and hold arcs (see view_derate.tcl)
set offsets [view_derate::derate_offsets]
set lines [view_derate::fold_view_derates $build/${design}_$corner.lib $offsets]
set handle [open $reports/abstract_${corner}_derate.txt w]
puts $handle "# $corner view: offsets in ns added to the setup, hold, recovery and removal arcs"
puts $handle [join $lines \n]
close $handle

if {$corner eq "slow"} {
  # flow/scripts/abstract_antenna.py adds the inputs' gate areas
  write_abstract_lef -bloat_occupied_layers $build/${design}_bare.lef
}
