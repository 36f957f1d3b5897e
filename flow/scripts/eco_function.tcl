source flow/scripts/load.tcl
set ::clock_tree_built 1
read_corners {slow fast}
read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set target $::env(ECO_LAST)

# the start as released, on its own extraction
set start_stem [file rootname $::env(ECO_START)]
read_corner_spefs $start_stem
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_function_before_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_function_before_hold_paths.txt
stage_summary ${target}_before "released top, extracted"
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]

# the plan of eco_cones.py
set handle [open $::env(ECO_PLAN)]
set plan {}
foreach line [split [read $handle] \n] {
  if {[llength $line]} {
    lappend plan $line
  }
}
close $handle

set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}

# Fill comes out here and goes back in the flow's final stage. The router
# follows every net that the edits touch from the incremental start on.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

# A name from a netlist holds its bus brackets plain, and the database may
# hold them escaped.
proc find_in {block kind name} {
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

# registers: a new one is the scan twin of the patched netlist's flop
set new_cells {}
set registers {}
set siblings [dict create]
foreach line $plan {
  lassign $line kind name value extra
  switch $kind {
    register {
      set inst [find_in $block Inst $name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [master_of [regsub {^sg13g2_d} $value sg13g2_sd]] $name]
        lappend new_cells $inst
      }
      dict set registers $name $inst
    }
    like {
      dict set siblings $name [find_in $block Inst $value]
    }
    output {
      set net [odb::dbNet_create $block $extra]
      [[dict get $registers $name] findITerm $value] connect $net
    }
  }
}

# gates of the cones, each with its output net
set gates [dict create]
set cone_nets [dict create]
foreach line $plan {
  lassign $line kind index master
  if {$kind eq "cell"} {
    set inst [odb::dbInst_create $block [master_of $master] eco_gate_$index]
    lappend new_cells $inst
    dict set gates $index $inst
    dict set cone_nets $index [odb::dbNet_create $block eco_net_$index]
  }
}

proc end_net {block cone_nets end} {
  set parts [split $end :]
  switch [lindex $parts 0] {
    cone {
      return [dict get $cone_nets [lindex $parts 1]]
    }
    net {
      set net [find_in $block Net [join [lrange $parts 1 end] :]]
      if {$net eq "NULL"} {
        error "no net [join [lrange $parts 1 end] :] in the start"
      }
      return $net
    }
    output {
      set inst [find_in $block Inst [join [lrange $parts 1 end-1] :]]
      if {$inst eq "NULL"} {
        error "no instance [join [lrange $parts 1 end-1] :] in the start"
      }
      return [net_of [$inst findITerm [lindex $parts end]]]
    }
    port {
      set bterm [$block findBTerm [join [lrange $parts 1 end] :]]
      return [$bterm getNet]
    }
    tie {
      lassign [expr {[lindex $parts 1] ? $::env(TIEHI_CELL) : $::env(TIELO_CELL)}] master pin
      set tie [odb::dbInst_create $block [master_of $master] eco_tie_[llength $::new_cells]]
      set net [odb::dbNet_create $block eco_tie_net_[llength $::new_cells]]
      [$tie findITerm $pin] connect $net
      lappend ::new_cells $tie
      return $net
    }
    default {
      error "unknown end $end"
    }
  }
}

# connections; a register's old D net is kept for the sweep
set touched {}
set old_nets {}
foreach line $plan {
  lassign $line kind name pin end
  if {$kind ne "pin"} {
    continue
  }
  set net [end_net $block $cone_nets $end]
  if {[dict exists $registers $name]} {
    set iterm [[dict get $registers $name] findITerm $pin]
  } else {
    set iterm [[dict get $gates $name] findITerm $pin]
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

# Liberty's fanout limit binds every net here, clock and reset too
set handle [open $::env(SC_LIB_SLOW)]
regexp {default_max_fanout\s*:\s*([\d.]+)} [read $handle 20000] -> fanout_limit
close $handle

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# The nets of one buffer tree carry one signal. Of the tree's nets within a
# few buffers of the given one, the nearest to the location with a load to
# spare, the given net first.
proc net_with_room {net limit x y} {
  if {[loads $net] < $limit} {
    return $net
  }
  set tree [list $net]
  set frontier [list $net]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [$other_net getSigType] eq [$net getSigType] && [lsearch -exact $tree $other_net] < 0} {
            lappend tree $other_net
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  set best ""
  foreach candidate $tree {
    if {[loads $candidate] >= $limit} {
      continue
    }
    set driver ""
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  if {$best eq ""} {
    error "no net of the tree of [$net getName] has a load to spare"
  }
  return [lindex $best 1]
}

# A new register takes its neighbour's clock leaf, reset and scan enable, or
# the nearest net of the same tree where the neighbour's is full, and
# follows it in the scan chain. The neighbour's chain successor then takes
# the new register's output.
set scan_report {}
dict for {name sibling} $siblings {
  set inst [dict get $registers $name]
  lassign [$sibling getLocation] x y
  foreach pin {CLK RESET_B SCE} {
    set net [net_with_room [net_of [$sibling findITerm $pin]] $fanout_limit $x $y]
    [$inst findITerm $pin] connect $net
    lappend touched $net
    lappend scan_report "$name $pin on [$net getName]"
  }
  set sibling_q [net_of [$sibling findITerm Q]]
  set new_q [net_of [$inst findITerm Q]]
  set followers {}
  foreach iterm [$sibling_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend followers $iterm
    }
  }
  set ports {}
  foreach bterm [$sibling_q getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  foreach iterm $followers {
    $iterm disconnect
    $iterm connect $new_q
    lappend scan_report "[[$iterm getInst] getName] SCD from $name"
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $new_q
    lappend scan_report "[$bterm getName] from $name"
  }
  [$inst findITerm SCD] connect $sibling_q
  lappend touched $sibling_q $new_q
  puts "$name: clock [[net_of [$inst findITerm CLK]] getName], after [$sibling getName] in its scan chain"
}


# Sweep: a gate whose output drives nothing but antenna diodes goes, with
# the diodes, and its inputs' drivers are looked at in turn. Registers,
# clock gates and partitions stay.
set removed {}
set removed_nets {}
set work [lsort -unique $old_nets]
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set driver ""
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    lappend touched $net
    continue
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]
      || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [[$driver getMaster] getName]]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach inst [concat [list $driver] $diodes] {
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  lappend removed_nets [$net getName]
  odb::dbNet_destroy $net
  set work [lsort -unique [concat $work $inputs]]
}

# every net that the edits gave a load stays within the limit
foreach net [lsort -unique $touched] {
  if {[loads $net] > $fanout_limit} {
    error "[$net getName] drives [loads $net] loads after the ECO, over the limit of $fanout_limit"
  }
}
puts "ECO: [llength $new_cells] cells added, [llength $removed] removed"

# New cells start at the mean of the pins they meet on released cells, or
# on new cells already placed where a gate meets only new ones, and are
# legalized with every released cell locked, so that only they move.
set unplaced $new_cells
set placed_new {}
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ![[$neighbour getMaster] isBlock]
            && ([dict exists $released [$neighbour getName]] || [lsearch -exact $placed_new $neighbour] >= 0)} {
          lassign [$neighbour getLocation] x y
          incr sx $x
          incr sy $y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $inst setPlacementStatus PLACED
    lappend placed_new $inst
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "[join [lmap inst $waiting {$inst getName}] {, }] meet no placed cell"
  }
  set unplaced $waiting
}
global_connect

proc legalize_new_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $::new_cells {
    clear_site $block $inst
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The router moves a released net aside where a new cell's pins lie under
# its wires. Each new cell therefore takes, within ECO_SITE_WINDOW um and
# two rows of where legalization put it, the free site whose box meets the
# fewest signal wires on the cell's pin layers (Metal1, Metal2), the nearest
# of those. (Widening the box by one Metal2 pitch and leaving the cell's own
# nets out, tried on T27's top, made the router move 4 released nets aside
# rather than 1.)
proc wire_boxes {block area layers} {
  lassign $area ax0 ay0 ax1 ay1
  set boxes {}
  set decoder [odb::new_dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [$decoder getLayer]
        set last {}
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {[llength $last] && $layer ne "" && [$layer getName] in $layers} {
          set half [expr {[$layer getWidth] / 2}]
          lassign $last x0 y0
          lassign $point x1 y1
          if {max($x0, $x1) < $ax0 || min($x0, $x1) > $ax1 || max($y0, $y1) < $ay0 || min($y0, $y1) > $ay1} {
            set last [lrange $point 0 1]
            continue
          }
          lappend boxes [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] [$net getName]]
        }
        set last [lrange $point 0 1]
      }
    }
  }
  return $boxes
}

proc clear_site {block inst} {
  set window [ord::microns_to_dbu $::env(ECO_SITE_WINDOW)]
  lassign [$inst getLocation] cx cy
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set area [list [expr {$cx - $window}] [expr {$cy - 3 * $height}] [expr {$cx + $window + $width}] [expr {$cy + 4 * $height}]]
  # the released wires, read once over the new cells' region with a margin
  # of 60 um; only the touched nets' wires change before routing
  if {![info exists ::eco_wires]} {
    set margin [ord::microns_to_dbu 60]
    set rx0 1e12
    set ry0 1e12
    set rx1 -1e12
    set ry1 -1e12
    foreach cell $::new_cells {
      lassign [$cell getLocation] x y
      set rx0 [expr {min($rx0, $x - $margin)}]
      set ry0 [expr {min($ry0, $y - $margin)}]
      set rx1 [expr {max($rx1, $x + $margin)}]
      set ry1 [expr {max($ry1, $y + $margin)}]
    }
    set ::eco_wires [wire_boxes $block [list $rx0 $ry0 $rx1 $ry1] {Metal1 Metal2}]
    puts "released wire segments on Metal1 and Metal2 in the ECO's region: [llength $::eco_wires]"
  }
  set wires {}
  foreach wire $::eco_wires {
    lassign $wire x0 y0 x1 y1
    if {$x1 >= [lindex $area 0] && $x0 <= [lindex $area 2] && $y1 >= [lindex $area 1] && $y0 <= [lindex $area 3]} {
      lappend wires $wire
    }
  }
  set cells {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [lindex $area 0] && [$box xMin] < [lindex $area 2]
        && [$box yMax] > [lindex $area 1] && [$box yMin] < [lindex $area 3]} {
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry [$box yMin]
    if {abs($ry - $cy) > 2 * $height || [$box xMax] < [lindex $area 0] || [$box xMin] > [lindex $area 2]} {
      continue
    }
    set step [$row getSpacing]
    set origin [$box xMin]
    set first [expr {$origin + max(0, ($cx - $window - $origin) / $step) * $step}]
    for {set x $first} {$x <= $cx + $window && $x + $width <= [$box xMax]} {incr x $step} {
      set free 1
      foreach cell $cells {
        lassign $cell x0 y0 x1 y1
        if {$x0 < $x + $width && $x1 > $x && $y0 < $ry + $height && $y1 > $ry} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set crossed {}
      foreach wire $wires {
        lassign $wire x0 y0 x1 y1 name
        if {$x0 < $x + $width && $x1 > $x && $y0 < $ry + $height && $y1 > $ry} {
          dict set crossed $name 1
        }
      }
      set cost [list [dict size $crossed] [expr {abs($x - $cx) + abs($ry - $cy)}]]
      if {![llength $best] || [lindex $cost 0] < [lindex $best 0]
          || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best [list {*}$cost $x $ry [$row getOrient]]
      }
    }
  }
  if {![llength $best]} {
    return
  }
  lassign $best crossings distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  puts [format "site of %s: %d nets cross it, %.2f um from legalization" [$inst getName] $crossings \
    [ord::dbu_to_microns $distance]]
}
legalize_new_cells $block

# timing on placement estimates for the changed nets
estimate_parasitics -placement
read_corner_spefs $start_stem
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst $new_cells {$inst getName}]]] \
  -format full_clock_expanded -digits 3 > $reports/eco_function_new_setup_paths.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells [lmap inst $new_cells {$inst getName}]]] \
  -format full_clock_expanded -digits 3 > $reports/eco_function_new_hold_paths.txt
stage_summary ${target}_placed "patched and placed, changed nets estimated"

# Hold: the patched paths lose the hold buffers that the release gave the
# old next state, since they hung on the swept gates' nets. A patched
# register's D pin whose hold slack is below the margin, or below the
# release's own worst where that is less, takes a delay cell of its own, one
# a round. No released cell is buffered, resized or moved, and setup must
# stay no worse than the release had it.
# sta::worst_slack_cmd gives seconds, and reports and properties give ns.
set hold_target [expr {min($::env(HOLD_MARGIN), $start_hold * 1e9)}]
set hold_cells 0
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set failing {}
  dict for {name inst} $registers {
    set iterm [$inst findITerm D]
    set path [find_timing_paths -path_delay min -to [get_pins [$inst getName]/D]]
    if {[llength $path] && [get_property $path slack] < $hold_target} {
      puts [format "hold %s/D %.3f ns, below %.3f ns" $name [get_property $path slack] $hold_target]
      lappend failing $iterm
    }
  }
  if {![llength $failing]} {
    break
  }
  foreach iterm $failing {
    set delay [odb::dbInst_create $block [master_of $::env(ECO_HOLD_CELL)] eco_hold_$hold_cells]
    set net [odb::dbNet_create $block eco_hold_net_$hold_cells]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$delay findITerm A] connect $old
    [$delay findITerm X] connect $net
    lassign [[$iterm getInst] getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend new_cells $delay
    incr hold_cells
  }
  global_connect
  legalize_new_cells $block
  estimate_parasitics -placement
  read_corner_spefs $start_stem
}
dict for {name inst} $registers {
  set path [find_timing_paths -path_delay min -to [get_pins [$inst getName]/D]]
  if {[llength $path] && [get_property $path slack] < $hold_target} {
    error [format "%s/D keeps hold slack %.3f ns after %d delay cells" $name [get_property $path slack] $hold_cells]
  }
}
if {[sta::worst_slack_cmd max] < min(0.0, $start_setup)} {
  error "setup slack [sta::worst_slack_cmd max] ns after the ECO, below the release's"
}
puts "ECO: $hold_cells delay cells on the patched registers' D pins"
stage_summary ${target}_held "patched, placed and held, changed nets estimated"

set placement_report {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend placement_report [format "%-50s %-18s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$iterm getNet]
    }
  }
}

# reroute what changed
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_function.rpt
puts "ECO: [llength $touched] nets rerouted"

proc route {} {
  detailed_route -output_drc $::env(REPORTS)/eco_function_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
route
# Antenna repair is for the nets that the ECO routed. A violation that the
# released top already had (release 1.2 has one, on axi_wstrb[5]) stays as
# it was and is counted in the report, since repair_antennas would add
# diodes for it too.
proc touched_antennas {nets} {
  set count 0
  foreach net $nets {
    incr count [check_antennas -net [$net getName]]
  }
  return $count
}
set round 0
while {[touched_antennas $touched] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  route
  incr round
}
check_antennas -report_file $reports/eco_function_antennas.txt
set all_antennas [ant::antenna_violation_count]
set own_antennas [touched_antennas $touched]
global_connect

set markers 0
if {[file exists $reports/eco_function_drc.rpt]} {
  set handle [open $reports/eco_function_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

# The scan chain report of the start, with each new register counted in the
# chain whose scan_out port its output reaches, through hold buffers too.
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop [net_of [[$iterm getInst] findITerm Q]]]
      }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set chain_counts [dict create]
dict for {name sibling} $siblings {
  set net [net_of [[dict get $registers $name] findITerm Q]]
  while {1} {
    lassign [scan_successor $net] kind next
    if {$kind eq "port"} {
      dict incr chain_counts $next
      break
    } elseif {$kind eq ""} {
      error "the scan chain after $name reaches no scan_out port"
    }
    set net $next
  }
}
set handle [open [file dirname $::env(ECO_START)]/reports/scan_chains.txt]
set chain_lines [split [string trimright [read $handle]] \n]
close $handle
set handle [open $reports/scan_chains.txt w]
foreach line $chain_lines {
  lassign $line scan_in domain scan_out count
  if {[dict exists $chain_counts $scan_out]} {
    set line [format "%-12s %-8s %-12s %6d flops" $scan_in $domain $scan_out [expr {$count + [dict get $chain_counts $scan_out]}]]
  }
  puts $handle $line
}
close $handle

# the change, for the run records
set handle [open $reports/eco_function.txt w]
puts $handle "cells added: [llength $new_cells]"
puts $handle [join $placement_report \n]
puts $handle "cells removed: [llength $removed]"
foreach line $removed {
  puts $handle "  $line"
}
puts $handle "new registers' nets and scan chain:"
foreach line $scan_report {
  puts $handle "  $line"
}
puts $handle "nets rerouted: [llength $touched]"
foreach net $touched {
  puts $handle "  [$net getName]"
}
puts $handle "nets removed with the removed cells: [llength $removed_nets]"
foreach name $removed_nets {
  puts $handle "  $name"
}
puts $handle "nets on the pins of added and removed cells: [expr {[llength $touched] + [llength $removed_nets]}]"
puts $handle "delay cells for hold on the patched registers: $hold_cells"
puts $handle "antenna repair rounds: $round"
puts $handle "router violations: $markers"
puts $handle "antenna violations: $all_antennas, $own_antennas of them on nets that the ECO routed"
close $handle

save_stage $target
if {$markers > 0} {
  error "$markers routing violations remain after the ECO, see $reports/eco_function_drc.rpt"
}
if {$own_antennas > 0} {
  error "$own_antennas antenna violations remain on nets that the ECO routed"
}
