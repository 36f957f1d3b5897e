# Clock arrivals that the tree builder can't see to, made up by buffers:
#   each partition's clk pin gets the mean arrival at the top's port
#   registers less the partition's own mean insertion delay, from its view,
#   or the top's tree is delayed at its root where the partitions come later;
#   the follower clock of CLOCK_ALIGN gets the leader's mean arrival at the
#   registers that its pattern names (cfg_clk, clk's at the register bridge),
#   so that the crossing is timed as ordinary synchronous paths.
lassign $::env(CLOCK_ALIGN) follower leader pattern
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLOCK_ALIGN_CELL)]
set lines {}

# mean of the registers' clock pins that the pattern names, partitions aside
proc mean_arrival {clock pattern} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $pattern $name] || [lsearch -exact $::env(PARTITIONS) [lindex [split $name /] 0]] >= 0} {
      continue
    }
    set sum [expr {$sum + [pin_arrival $pin]}]
    incr count
  }
  if {!$count} {
    error "no register of $clock matches $pattern"
  }
  return [expr {$sum / $count}]
}

# midway between the early and the late rising arrival
proc pin_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# The top's registers on port paths: where a data input's paths end and
# data outputs' paths start, partitions aside. Resets and test ports reach
# every register and stay out.
proc port_registers {clock} {
  set pins {}
  set clock_ports {}
  foreach other [all_clocks] {
    lappend clock_ports [get_name $other]
  }
  set inputs {}
  foreach port [get_ports -filter "direction==input" *] {
    set name [get_full_name $port]
    if {[lsearch -exact $clock_ports $name] < 0 && ![string match {*rst_n} $name]
        && ![string match {scan_*} $name] && $name ne "test_mode"} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction==output" {axi_* axil_* dfi* irq}]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set clock_pins {}
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    if {[lsearch -exact $::env(PARTITIONS) [get_full_name $inst]] >= 0} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    foreach other [get_property $clock_pin clocks] {
      if {[get_name $other] eq $clock} {
        lappend clock_pins [get_full_name $clock_pin]
      }
    }
  }
  return [lsort -unique $clock_pins]
}

proc mean_of {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [pin_arrival [get_pins $name]]}]
  }
  return [expr {$sum / [llength $names]}]
}

# a buffer between an iterm and the net that fed it, or between a port and
# every load of its net
proc insert_buffer_before {block master term name x y} {
  set old [$term getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  if {[catch {$term getInst}]} {
    foreach iterm [$old getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  } else {
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm A] connect $old
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffers go in batches: the step is the mean delay that a buffer has added
# so far, and a batch stays short of the gap, so the chain never overshoots.
proc delay_to {block master term prefix x y measure target} {
  set start [uplevel #0 $measure]
  set arrival $start
  set count 0
  set batch [expr {$target - $start > 0.05 ? 1 : 0}]
  while {$batch > 0 && $count < 100} {
    for {set i 0} {$i < $batch} {incr i} {
      insert_buffer_before $block $master $term ${prefix}_$count $x $y
      incr count
    }
    global_connect
    estimate_parasitics -placement
    set arrival [uplevel #0 $measure]
    set step [expr {max(0.02, ($arrival - $start) / $count)}]
    set batch [expr {min(10, int(floor(($target - $arrival) / $step)))}]
  }
  return [list $start $arrival $count]
}

# Partitions: their flops should see the mean arrival at the top's port
# registers, so that the registers on port paths of both levels lie close
# together, that is the pin's arrival plus the partition's own mean
# insertion from its view. Pins that come early get buffers; where even the latest pin plus
# the insertion lies beyond the top's registers, the top's tree is delayed
# at its root instead, once for every register.
if {$::env(PARTITIONS) ne ""} {
  set handle [open [lindex $::env(MACRO_VIEWS) 0]_slow.lib]
  set view [read $handle]
  close $handle
  set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $view]
  if {[llength $paths] != 4} {
    error "the partition's view gives no clock tree path"
  }
  set insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]
  set latest 0.0
  foreach name $::env(PARTITIONS) {
    set latest [expr {max($latest, [pin_arrival [get_pins $name/$leader]])}]
  }
  set ports [port_registers $leader]
  if {![llength $ports]} {
    error "no register of $leader on a port path"
  }
  set measure [list mean_of $ports]
  set registers [mean_of $ports]
  if {$latest + $insertion > $registers} {
    # one buffer takes every load of the port but the spine, and the delay
    # goes in ahead of it
    set port_net [[$block findBTerm $leader] getNet]
    set tree_net [odb::dbNet_create $block ${leader}_tree]
    $tree_net setSigType CLOCK
    set moved 0
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && ![string match *_spine_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $tree_net
        incr moved
      }
    }
    set tree_buffer [odb::dbInst_create $block $master ${leader}_tree_root]
    [$tree_buffer findITerm A] connect $port_net
    [$tree_buffer findITerm X] connect $tree_net
    set port_box [[lindex [[$block findBTerm $leader] getBPins] 0] getBBox]
    $tree_buffer setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin] + 8000}]
    $tree_buffer setPlacementStatus PLACED
    set root [$tree_buffer findITerm A]
    lassign [[$root getInst] getLocation] x y
    lassign [delay_to $block $master $root ${leader}_root_delay $x $y $measure \
      [expr {$latest + $insertion}]] start arrival count
    lappend lines [format "%s tree root (%d loads): %d port registers %.3f ns to %.3f ns with %d buffers (latest partition pin %.3f ns, insertion %.3f ns)" \
      $leader $moved [llength $ports] $start $arrival $count $latest $insertion]
    set registers $arrival
  }
  foreach name $::env(PARTITIONS) {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $leader]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    set y [expr {[$box yMin] - 4000}]
    lassign [delay_to $block $master $iterm ${name}_clk_align $x $y "pin_arrival \[get_pins $name/$leader\]" \
      [expr {$registers - $insertion}]] start arrival count
    lappend lines [format "%s/%s: %.3f ns to %.3f ns with %d buffers (port registers %.3f ns, insertion %.3f ns)" \
      $name $leader $start $arrival $count $registers $insertion]
  }
}

# the follower clock at its port
set port [$block findBTerm $follower]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set y [expr {min([$pin_box yMin], [[$block getCoreArea] yMax] - 4000)}]
set target [mean_arrival $leader $pattern]
lassign [delay_to $block $master $port ${follower}_align [$pin_box xMin] $y [list mean_arrival $follower *] $target] \
  start arrival count
lappend lines [format "%s: %.3f ns to %.3f ns with %d buffers (%s at %s %.3f ns)" \
  $follower $start $arrival $count $leader $pattern $target]

puts [join $lines \n]
set handle [open $reports/clock_align.txt w]
puts $handle [join $lines \n]
close $handle

# Port registers held near the clock's mean (CTS_PORT_SKEW: limit, target,
# step in ns): late ones lose the tree builder's balancing delays ahead of
# them, early ones get delay cells at their clock pin. The ECO repairs the
# early ones again on extracted parasitics.
if {[info exists ::env(CTS_PORT_SKEW)] && $::env(CTS_PORT_SKEW) ne ""} {
  source flow/scripts/port_skew.tcl
  lassign $::env(CTS_PORT_SKEW) limit target step
  set ::eco_suffix _cts
  foreach clock {clk cfg_clk} {
    if {[llength [get_clocks -quiet $clock]] > 0} {
      trim_late_port_delays $clock $limit -$limit slow 1
    }
  }
  delay_early_port_registers $limit $target $step $::env(DELAY_CHAIN_CELL) slow
  estimate_parasitics -placement
}
