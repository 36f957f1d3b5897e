source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage 5_1_grt
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER)
proc route {iterations} {
  detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter $iterations \
    -drc_report_iter_step 10 -verbose 1
}
route $::env(ROUTE_ITERATIONS)

# Each round of antenna repair reroutes the nets it touched.
set round 0
while {[check_antennas] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  if {[catch {repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)} message]} {
    if {!$::env(GRT_ALLOW_CONGESTION)} {
      error $message
    }
    puts "antenna repair stopped: $message"
    break
  }
  global_connect
  route $::env(ROUTE_ITERATIONS)
  incr round
}
check_antennas -report_file $reports/route_antennas.txt

# router markers left in the last report
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antenna_nets [ant::antenna_violation_count]
estimate_parasitics -global_routing
stage_summary 5_2_route "detailed route, timing on global-route estimates" [list "router violations" $markers "antenna repair rounds" $round \
  "antenna violations" $antenna_nets]

# routing, without the supply
gui::clear_highlights -1
gui::set_display_controls "*" visible true
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
layout_image 5_2_route

save_stage 5_2_route
if {$markers > 0 && !$::env(ROUTE_ALLOW_VIOLATIONS)} {
  error "$markers routing violations remain, see $reports/route_drc.rpt"
}
