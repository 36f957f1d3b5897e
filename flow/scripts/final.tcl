source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_LAST) {slow fast}
set block [ord::get_db_block]

# plain fill: IHP's decap cells break M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_corners $build/6_final
read_corner_spefs $build/6_final

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
stage_summary 6_final "routed and filled, extracted, func"

# layout pictures: everything, then the clock nets alone
gui::clear_highlights -1
gui::set_display_controls "*" visible true
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
layout_image 6_final
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Instances/Macro" visible true
layout_image 6_final_clock
