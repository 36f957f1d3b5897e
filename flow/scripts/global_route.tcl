source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage 4_cts {slow fast}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# diodes at the blocks' edges
source flow/scripts/diodes.tcl
puts "edge diodes added: [llength [add_edge_diodes edge_diode 0]]"
global_connect
detailed_placement
check_placement
report_edge_diodes

# Metal2 and Metal3 are kept free for pin access. At the top, TopMetal2 is
# left to the supply.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc congestion_image {name} {
  gui::clear_highlights -1
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  layout_image $name
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

# Where the level has no room for the tree's wide rules, they go before
# routing: the top's router freed them net by net, and routed again after
# each, for over 15 minutes.
if {!$::env(GRT_CLOCK_NDR)} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# An overflow stops the stage, with the map and the database kept, unless
# GRT_ALLOW_CONGESTION lets a first pass go on to count what is left.
set allow [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
pin_access
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $::env(GRT_ITERATIONS) \
  -verbose {*}$allow} message]} {
  congestion_image 5_1_grt_failed
  save_stage 5_1_grt_failed
  error $message
}
estimate_parasitics -global_routing
stage_summary 5_1_grt_before "global route, before repair"

# repair on global-route parasitics, keeping a margin for what detailed
# routing and extraction take
if {[sta::worst_slack_cmd max] < $::env(GRT_SETUP_MARGIN) || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  detailed_placement

  # The incremental route takes no overflow rounds. In the partition of
  # 2d7e94a it left 21 overflows in the merge entries after 175 repair
  # buffers, where the first route had none, so the repaired netlist is
  # routed again in full.
  global_route -end_incremental -allow_congestion
  global_route -congestion_report_file $reports/congestion_repair.rpt -congestion_iterations $::env(GRT_ITERATIONS) \
    {*}$allow
  estimate_parasitics -global_routing
}

# Antennas as far as global routing shows them. The jumpers and diodes cost
# some delay, but timing can't be repaired after them in this session: the
# estimator then stops with EST-0104.
# Where congestion is allowed, the repair's own reroute can still stop on
# it (GRT-0232, at the top): what it leaves goes to the repair after
# detailed routing.
if {[catch {repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)} message]} {
  if {!$::env(GRT_ALLOW_CONGESTION)} {
    error $message
  }
  puts "antenna repair stopped: $message"
}
global_connect

# The diodes load the long nets they sit on: slew and capacitance are
# repaired again with them in place. After the antenna repair,
# repair_design stops with EST-0104 on global-route parasitics, so it runs
# on placement estimates.
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)

# The repairs' buffers take some edge pins off the nets of their diodes: in
# the partition of this flow, 16 pins, most of them behind wire buffers on
# SRAM outputs.
puts "edge diodes added after the repairs: [llength [add_edge_diodes edge_diode_repair $::env(EDGE_DIODE_REACH)]]"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_diodes.rpt {*}$allow
global_connect
check_placement
report_edge_diodes
estimate_parasitics -global_routing
check_antennas -report_file $reports/grt_antennas.txt

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/grt_hold_paths.txt
stage_summary 5_1_grt "global route, repaired"
congestion_image 5_1_grt

save_stage 5_1_grt
