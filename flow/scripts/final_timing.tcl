source flow/scripts/load.tcl

# one mode a session, both corners, on the extracted final database
set ::clock_tree_built 1
set mode $::env(MODE)
load_stage 6_final {slow fast}
read_corner_spefs $build/6_final

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $reports/final_${mode}_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $reports/final_${mode}_hold.txt
# the report prints, and returns nothing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.txt
set handle [open $reports/final_${mode}_electrical.txt]
set violators [read $handle]
close $handle
set extra [list "slew, cap, fanout" \
  [expr {[string trim $violators] eq "" ? "clean" : "see final_${mode}_electrical.txt"}]]

# port registers' clock arrival from the mean, earliest and latest
source flow/scripts/port_skew.tcl
foreach clock {clk cfg_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  foreach corner {slow fast} {
    set offsets [lsort -real -index 1 [port_offsets $clock $corner]]
    lappend extra "port skew $clock $corner" [format "%+.3f / %+.3f ns (%d registers)" \
      [lindex $offsets 0 1] [lindex $offsets end 1] [llength $offsets]]
  }
}
stage_summary final_$mode "final, mode $mode" $extra
