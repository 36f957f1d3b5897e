source flow/scripts/load.tcl
load_stage 3_place
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set block [ord::get_db_block]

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

# The partitions' clock pins leave the tree builder's net: with them as
# sinks it padded every branch of the top's own tree with about 2.4 ns of
# buffers (the partitions' insertion from their view), 549 buffers in run
# T5, all above the clock gates. They get a spine of their own below.
set spine_pins {}
if {$::env(CLOCK_SPINE_STEP) ne ""} {
  foreach name $::env(PARTITIONS) {
    set iterm [[$block findInst $name] findITerm [lindex $::env(CLOCK_ALIGN) 1]]
    lappend spine_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Balancing delays rebuilt of DELAY_CHAIN_CELL (see common.mk). A chain is a
# run of delaybuf_* cells, each driving only the next; its tail drives the
# branch. Head and tail stay, so that the chain's driver and its branch see
# the loads and the slew that the tree builder balanced; the cells between
# take the new cell, and some of them are taken out, spread over the chain,
# until its delay at the slow corner is the nearest to what it was. Rebuilt
# whole, with buf_2 at both ends, the partition's registers spread over
# 2.28 to 3.00 ns at the slow corner in place of 2.44 to 2.91 ns.
proc rebuild_delay_chains {cell} {
  set block [ord::get_db_block]
  set delays [dict create]
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      dict set delays [$inst getName] $inst
    }
  }
  # the delaybuf_ that a cell's output drives alone, or none
  proc next_delay {inst delays} {
    set net [[$inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return ""
    }
    set load [[lindex $loads 0] getInst]
    return [expr {[dict exists $delays [$load getName]] ? $load : ""}]
  }
  set inner [dict create]
  dict for {name inst} $delays {
    set next [next_delay $inst $delays]
    if {$next ne ""} {
      dict set inner [$next getName] 1
    }
  }
  set before 0.0
  set after 0.0
  set cells_before 0
  set cells_after 0
  set chains 0
  dict for {name inst} $delays {
    if {[dict exists $inner $name]} {
      continue
    }
    set chain [list $inst]
    while {[set next [next_delay [lindex $chain end] $delays]] ne ""} {
      lappend chain $next
    }
    set head [get_pins [[lindex $chain 0] getName]/A]
    set tail [get_pins [[lindex $chain end] getName]/X]
    set delay [expr {[get_property $tail arrival_max_rise] - [get_property $head arrival_max_rise]}]
    # head and tail keep the tree's buffer, so that the driver and the branch
    # see what the tree builder balanced; the cells between take the new one
    set n [llength $chain]
    if {$n < 3} {
      continue
    }
    set middle [lrange $chain 1 end-1]
    foreach inst $middle {
      replace_cell [get_cells [$inst getName]] $cell
    }
    set m [llength $middle]
    estimate_parasitics -placement
    set stage [expr {([get_property $tail arrival_max_rise] - [get_property $head arrival_max_rise] - $delay) / $m}]
    # each new cell adds stage to what it replaced; drop as many as bring the
    # chain nearest its old delay, spread evenly over the middle
    set old_stage [expr {$delay / $n}]
    set drop [expr {max(0, min($m - 1, round(($m * $stage) / ($old_stage + $stage))))}]
    set dropped {}
    for {set k 0} {$k < $drop} {incr k} {
      lappend dropped [expr {1 + int(($k + 0.5) * $m / double($drop))}]
    }
    proc drop_delay {inst} {
      set in [[$inst findITerm A] getNet]
      set out [[$inst getFirstOutput] getNet]
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $inst
      foreach iterm $loads {
        $iterm connect $in
      }
      odb::dbNet_destroy $out
    }
    set kept {}
    for {set i 1} {$i < $n - 1} {incr i} {
      if {$i in $dropped} {
        drop_delay [lindex $chain $i]
      } else {
        lappend kept [lindex $chain $i]
      }
    }
    estimate_parasitics -placement
    set new [expr {[get_property $tail arrival_max_rise] - [get_property $head arrival_max_rise]}]
    # still over by more than half a stage: one more out, from the middle
    while {$new - $delay > ($old_stage + $stage) / 2 && [llength $kept] > 1} {
      set index [expr {[llength $kept] / 2}]
      drop_delay [lindex $kept $index]
      set kept [lreplace $kept $index $index]
      incr drop
      estimate_parasitics -placement
      set new [expr {[get_property $tail arrival_max_rise] - [get_property $head arrival_max_rise]}]
    }
    set keep [expr {$n - $drop}]
    set before [expr {$before + $delay}]
    set after [expr {$after + $new}]
    incr cells_before $n
    incr cells_after $keep
    incr chains
  }
  puts [format "delay chains: %d of 3 cells or more, %d cells of %.3f ns in all rebuilt as %d, of which %d %s, %.3f ns at the slow corner" \
    $chains $cells_before $before $cells_after [expr {$cells_after - 2 * $chains}] $cell $after]
}

# Liberty's fanout limit of 8 holds on clock nets too, so leaves take at
# most 8 sinks and the root's long wires get buffers of their own.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) \
  -repair_clock_nets {*}$::env(CTS_EXTRA_ARGS)

# Spine: from the clock port straight to each partition's clock pin, a
# buffer every CLOCK_SPINE_STEP um, so that the pins see as little latency
# as the wire allows.
set spine_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
foreach {iterm net} $spine_pins {
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {[[$block getCoreArea] yMin] + 4000}]
  lassign [$iterm getAvgXY] found x1 y1
  set y1 [expr {$y1 - 8000}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / ($::env(CLOCK_SPINE_STEP) * 1000.0))))}]
  set name [[$iterm getInst] getName]
  set driven $net
  for {set i 1} {$i <= $count} {incr i} {
    set buffer [odb::dbInst_create $block $spine_master ${name}_spine_$i]
    set out [odb::dbNet_create $block ${name}_spine_${i}_out]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $out
    # up from the port first, then along the corridor's top to the pin
    set along [expr {($i - 1) * $length / $count}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 >= $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven $out
  }
  $iterm connect $driven
  puts "spine to $name: $count buffers over [expr {$length / 1000.0}] um"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$::env(DELAY_CHAIN_CELL) ne ""} {
  rebuild_delay_chains $::env(DELAY_CHAIN_CELL)
}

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
