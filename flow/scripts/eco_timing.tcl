source flow/scripts/load.tcl
set ::clock_tree_built 1

# The last repair on the routed database leaves the clock tree as it was
# routed and extracted. Run T26's second round took balancing delays out of
# the tree ahead of the AW skid's port registers, which put a 1.5 mm wire
# in front of u_axi_write's burst state clock. Its placement estimate hid
# the wire, and hold at the burst registers read +0.050 ns in the repair
# and -0.080 ns after routing.
set source $::env(ECO_REPAIRED)
load_stage $source {slow fast}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
read_corner_spefs $build/$source
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_timing_before_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_timing_before_hold_paths.txt
stage_summary 5_5_eco_before "routed, extracted, before the timing repair"

# Clock nets are not buffered, and the clock cells and registers keep their
# sizes: a new size would cost the clock net its wire. A dont touch on the
# registers themselves stops hold repair at their D pins (RSZ-3009).
set families {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[regexp {^(.*)_\d+$} [[$inst getMaster] getName] -> family]} {
      lappend families $family
    }
  }
}
foreach family [lsort -unique $families] {
  if {$family ni {sg13g2_buf sg13g2_inv sg13g2_antennanp}} {
    set_dont_use [get_lib_cells */${family}_*]
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -skip_pin_swap -skip_buffering -skip_gate_cloning
# A path that sizing leaves failing gets a buffer beside its slowest gate,
# or beside its launching register when the rest are buffers, since the
# register keeps its size here. In T26 that was the bridge's cfg_rdlat[0]
# copy, which drove 0.11 pF into a chain of buf_16 toward u_chan3.
set buffered {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set slowest ""
  set longest 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$slowest eq ""} {
      set slowest $pin
    } elseif {[get_property $pin direction] eq "output"} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell] && $arrival - $previous > $longest} {
        set slowest $pin
        set longest [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  if {[llength [get_ports -quiet [get_full_name $slowest]]]} {
    continue
  }
  set net [get_nets -of_objects $slowest]
  if {[get_full_name $net] in $buffered} {
    continue
  }
  lappend buffered [get_full_name $net]
  lassign [[sta::sta_to_db_pin $slowest] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_timing_drive_[llength $buffered]
}
puts "timing ECO: [llength $buffered] drivers buffered on failing paths"

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# A signal net still over a pin's slew limit gets a buffer beside its
# driver. The ECO rounds only size, and in run T37 sg13g2_a221oi_1, which
# has no larger size, drove 384 um of the register file's read mux at
# 2.721 ns against 2.507.
report_check_types -max_slew -violators > $reports/eco_timing_slew.txt
set handle [open $reports/eco_timing_slew.txt]
set lines [split [read $handle] \n]
close $handle
set slew_nets [dict create]
foreach line $lines {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
    set net [get_nets -of_objects $driver]
    if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
      dict set slew_nets [get_full_name $net] $driver
    }
  }
}
set slew_buffers 0
dict for {name driver} $slew_nets {
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_timing_slew_$slew_buffers
  incr slew_buffers
}
puts "timing ECO: $slew_buffers drivers over a slew limit buffered"

# a new buffer at a block's edge takes its pin off the net of its diode
source flow/scripts/diodes.tcl
puts "edge diodes added: [llength [add_edge_diodes eco_timing_edge_diode $::env(EDGE_DIODE_REACH)]]"
global_connect

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_edge_diodes

# nets of new, sized and moved cells, which lose their wires
set touched {}
set clock_nets 0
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
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_timing.rpt
puts "timing ECO: [llength $touched] nets rerouted, $clock_nets of them clock nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER)
detailed_route -output_drc $reports/eco_timing_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set round 0
while {[check_antennas] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  detailed_route -output_drc $reports/eco_timing_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  incr round
}
global_connect

# The rounds place each diode where the global route put the violation,
# which can be far from the gate that the detailed route left exposed. In
# run T28 the second ECO round had moved hold27118 on the port net
# axi_wstrb[5], and the rounds put ten diodes 80 to 95 um north of it, off
# the Metal2 wire from the port pin. A violation that the rounds leave gets
# a diode legalised beside each exposed gate pin, and its net is routed
# again.
proc violated_pins {file} {
  set pins {}
  set net ""
  set pin ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && [list $net $pin] ni $pins} {
      lappend pins [list $net $pin]
    }
  }
  close $handle
  return $pins
}

check_antennas -report_file $reports/eco_timing_antennas.txt
set exposed [violated_pins $reports/eco_timing_antennas.txt]
if {[ant::antenna_violation_count] > 0 && [llength $exposed] == 0} {
  error "[ant::antenna_violation_count] antenna violations, but no violated pin could be read from $reports/eco_timing_antennas.txt"
}
set side_diodes {}
if {[llength $exposed] > 0} {
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  global_route -start_incremental
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set diode_nets {}
  foreach entry $exposed {
    lassign $entry net_name pin_name
    set iterm [$block findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "antenna report names $pin_name on $net_name, which the database does not hold"
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master eco_timing_diode_[llength $side_diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend side_diodes $diode
    lappend diode_nets $net
    puts "timing ECO: diode [$diode getName] beside $pin_name on $net_name"
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $diode_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_timing_diodes.rpt
  detailed_route -output_drc $reports/eco_timing_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  global_connect
  foreach diode $side_diodes {
    lassign [$diode getLocation] x y
    puts "timing ECO: [$diode getName] legalised at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  check_antennas -report_file $reports/eco_timing_antennas.txt
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 0
  }
}

set markers 0
if {[file exists $reports/eco_timing_drc.rpt]} {
  set handle [open $reports/eco_timing_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
stage_summary 5_5_eco "timing repair with the clock tree frozen (changed nets estimated)" \
  [list "nets rerouted" [llength $touched] "clock nets rerouted" $clock_nets "router violations" $markers \
    "diodes beside exposed pins" [llength $side_diodes] "antenna violations" [ant::antenna_violation_count]]

save_stage 5_5_eco
if {$markers > 0} {
  error "$markers routing violations remain after the timing repair, see $reports/eco_timing_drc.rpt"
}
if {$clock_nets > 0} {
  error "the timing repair rerouted $clock_nets clock nets"
}
if {[ant::antenna_violation_count] > 0} {
  error "[ant::antenna_violation_count] antenna violations remain after the timing repair, see $reports/eco_timing_antennas.txt"
}
