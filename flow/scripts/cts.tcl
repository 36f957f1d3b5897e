source flow/scripts/load.tcl
load_stage 3_place
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Clock nets over Liberty's fanout limit: the tree builder drives the
# branches behind some clock gates from one buffer. The loads are split by
# location into groups within the limit, each behind a copy of the driver.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } elseif {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {[llength $loads] <= $limit || $driver eq ""} {
      continue
    }
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load x y name
        lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
        incr sx $x
        incr sy $y
      }
      set n [llength $group]
      insert_buffer -buffer_cell [$driver getName] -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]] \
        -buffer_name clkbuf_split_$count -net_name clknet_split_$count
      incr count
    }
  }
  puts "clock nets split to at most $limit loads: $count buffers added"
}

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

split_clock_fanout 8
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
