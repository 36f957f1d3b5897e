source flow/scripts/load.tcl
load_stage 3_place
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Liberty's fanout limit of 8 holds on clock nets too, so leaves take at
# most 8 sinks and the root's long wires get buffers of their own. A
# partition's clock pin is a sink whose insertion delay comes from its view.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a second clock's tree delayed to the first's latency at the given registers
if {$::env(CLOCK_ALIGN) ne ""} {
  source flow/scripts/clock_align.tcl
}

detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
stage_summary 4_1_cts "clock tree; port budgets still from before the tree"

# the tree: clock buffers, balancing delays and clock gates lit
gui::clear_highlights -1
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
select -name "clkbuf*" -type Inst -highlight 0
select -name "delaybuf*" -type Inst -highlight 1
select -name "*_align_*" -type Inst -highlight 1
select -name "*gate.u_cell" -type Inst -highlight 3
layout_image 4_1_cts
gui::clear_selections

save_stage 4_1_cts
