source flow/scripts/load.tcl
set ::clock_tree_built 1

# Round 2 repairs round 1's result on its own extraction. The placement
# estimates that stand in for the nets that round 1 changed ran 1.55 ns
# short of the extraction on run T16's worst path, whose long wires the
# router had taken round the corridor's congestion.
set round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 1}]
set source [expr {$round == 1 ? "5_2_route" : "5_3_eco"}]
set target [expr {$round == 1 ? "5_3_eco" : "5_4_eco"}]
set ::eco_suffix [expr {$round == 1 ? "" : "_$round"}]
load_stage $source {slow fast}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/port_skew.tcl
source flow/scripts/diodes.tcl

# Placement estimates for the nets that repair makes or changes, the
# extracted parasitics for every other one.
estimate_parasitics -placement
read_corner_spefs $build/$source
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_before_setup_paths$::eco_suffix.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_before_hold_paths$::eco_suffix.txt
stage_summary ${target}_before "routed, extracted, before repair"

# Drivers of pins over their slew limit, each sized up a step. Routed
# wires can take a net past the limit that repair kept it inside: run R5
# left two SRAM enable pins at 0.602 ns against 0.595.
proc upsize_slew_drivers {} {
  report_check_types -max_slew -violators > $::env(REPORTS)/eco_slew$::eco_suffix.txt
  set handle [open $::env(REPORTS)/eco_slew$::eco_suffix.txt]
  set lines [split [read $handle] \n]
  close $handle
  set drivers {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  set sized 0
  foreach name [lsort -unique $drivers] {
    set cell [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*)_(\d+)$} $cell -> base drive]} {
      continue
    }
    set bigger {}
    foreach candidate [get_lib_cells */${base}_*] {
      if {[regexp "^${base}_(\\d+)\$" [get_name $candidate] -> size] && $size > $drive
          && [get_name $candidate] ni $::env(DONT_USE_CELLS)} {
        lappend bigger [list $size [get_name $candidate]]
      }
    }
    if {[llength $bigger]} {
      replace_cell $name [lindex [lsort -integer -index 0 $bigger] 0 1]
      incr sized
    }
  }
  puts "slew: $sized drivers sized up"
}

# Clock sinks over the slew limit sit on long leaf nets (the top's register
# file, command and width-converter registers after the corridor pull-back,
# up to 1.1 mm). Each such net's loads are split by x into groups no wider
# than span, each behind a copy of the net's driver at the group's middle.
set ::eco_clock_buffers 0
proc split_slow_clock_nets {limit span} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[get_property $pin direction] eq "output"} {
        set driver [[[$iterm getInst] getMaster] getName]
      } else {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $pin]
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      continue
    }
    set groups {}
    set group {}
    foreach load [lsort -integer -index 0 $loads] {
      if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > [ord::microns_to_dbu $span]} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    foreach group $groups {
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load x y pin
        lappend pins $pin
        incr sx $x
        incr sy $y
      }
      set n [llength $group]
      insert_buffer -buffer_cell $driver -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]] \
        -buffer_name clkbuf_eco${::eco_suffix}_$::eco_clock_buffers -net_name clknet_eco${::eco_suffix}_$::eco_clock_buffers
      incr ::eco_clock_buffers
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[string match clknet_eco_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "clock slew: [dict size $nets] nets split behind $count buffers"
}

# Clock nets over Liberty's fanout limit, which binds clock nets too: the
# tree builder's root buffers of cloned clock gates drove 32 loads in runs
# T17 and T21 (clkbuf_0_clonenet_1_g_port[2].u_width_wr.*), where the tree
# stage's split found none of their pins by name. Each such net's loads are
# split by x into groups within the limit, each behind a copy of the
# driving buffer at the group's middle.
proc split_clock_fanout_eco {limit} {
  set block [ord::get_db_block]
  set nets 0
  set count 0
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[get_property $pin direction] eq "output"} {
        set driver [[[$iterm getInst] getMaster] getName]
      } else {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $pin]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    if {![string match sg13g2_buf_* $driver]} {
      puts "clock fanout: [get_full_name $net] has [llength $loads] loads behind $driver, no buffer to copy"
      continue
    }
    incr nets
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins {}
      set sx 0
      set sy 0
      foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
        lassign $load x y pin
        lappend pins $pin
        incr sx $x
        incr sy $y
      }
      set n [llength $pins]
      insert_buffer -buffer_cell $driver -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]] \
        -buffer_name clkbuf_fanout${::eco_suffix}_$count -net_name clknet_fanout${::eco_suffix}_$count
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
      incr count
    }
  }
  puts "clock fanout: $nets nets over $limit loads split behind $count buffers"
}

# A weak gate driving a long wire on a path near the setup limit gets a
# buffer beside it: the ECO sizes only, and the kit has no stronger a22oi.
proc buffer_slow_drivers {slack limit} {
  report_checks -path_delay max -slack_max $slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {cap slew} -digits 3 > $::env(REPORTS)/eco_slow_drivers$::eco_suffix.txt
  set handle [open $::env(REPORTS)/eco_slow_drivers$::eco_suffix.txt]
  set lines [split [read $handle] \n]
  close $handle
  set nets [dict create]
  foreach line $lines {
    if {[regexp {^\s+[\d.]+\s+([\d.]+)\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> slew name cell]
        && $slew > $limit && ![string match *buf* $cell] && ![string match *dlygate* $cell]} {
      set output [get_pins -quiet $name]
      if {[llength $output] == 1 && [get_property $output direction] eq "output"} {
        dict set nets [get_full_name [get_nets -of_objects $output]] $output
      }
    }
  }
  set count 0
  dict for {name output} $nets {
    lassign [[[sta::sta_to_db_pin $output] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $output] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_drive${::eco_suffix}_$count
    incr count
  }
  puts "slow drivers: $count buffered"
}

set repaired 0
if {$::env(ECO_REPAIR) && ([sta::worst_slack_cmd max] < $::env(ECO_SETUP_MARGIN) || [sta::worst_slack_cmd min] < 0
    || [sta::max_slew_violation_count] > 0)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Setup is repaired by sizing alone: rebuffering here needs global routes
  # for every net and stops with RSZ-0074 on a routed database.
  global_route -start_incremental
  if {$::env(ECO_CLOCK_FANOUT) ne ""} {
    split_clock_fanout_eco $::env(ECO_CLOCK_FANOUT)
  }
  if {$::env(ECO_CLOCK_SLEW) ne ""} {
    split_slow_clock_nets {*}$::env(ECO_CLOCK_SLEW)
  }
  if {$::env(ECO_PORT_SKEW) ne ""} {
    set limit [lindex $::env(ECO_PORT_SKEW) 0]
    foreach clock {clk cfg_clk} {
      if {[llength [get_clocks -quiet $clock]] > 0} {
        trim_late_port_delays $clock $limit -$limit slow 0
      }
    }
    delay_early_port_registers {*}$::env(ECO_PORT_SKEW) $::env(DELAY_CHAIN_CELL) slow
  }
  if {$::env(ECO_DRIVER_SLEW) ne ""} {
    buffer_slow_drivers {*}$::env(ECO_DRIVER_SLEW)
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
    -skip_pin_swap -skip_buffering -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  upsize_slew_drivers
  # the repair's resized and new cells may lengthen a leaf net again
  if {$::env(ECO_CLOCK_SLEW) ne ""} {
    split_slow_clock_nets {*}$::env(ECO_CLOCK_SLEW)
  }

  # a new buffer at a block's edge takes its pin off the net of its diode
  puts "edge diodes added: [llength [add_edge_diodes eco_edge_diode$::eco_suffix $::env(EDGE_DIODE_REACH)]]"
  global_connect
  detailed_placement
  report_edge_diodes

  # new, resized and moved cells lose the wires of their nets
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique [concat $touched $::port_skew_nets]]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco$::eco_suffix.rpt {*}[expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
  puts "ECO: [llength $touched] nets rerouted"

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER)
  detailed_route -output_drc $reports/eco_drc$::eco_suffix.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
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
    detailed_route -output_drc $reports/eco_drc$::eco_suffix.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    incr round
  }
  global_connect
  set repaired [llength $touched]
}

set markers 0
if {$repaired && [file exists $reports/eco_drc$::eco_suffix.rpt]} {
  set handle [open $reports/eco_drc$::eco_suffix.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
stage_summary $target "repaired on extracted parasitics (changed nets estimated)" \
  [list "nets rerouted" $repaired "router violations" $markers "antenna violations" [ant::antenna_violation_count]]

save_stage $target
if {$markers > 0 && !$::env(ROUTE_ALLOW_VIOLATIONS)} {
  error "$markers routing violations remain after the repair, see $reports/eco_drc$::eco_suffix.rpt"
}
