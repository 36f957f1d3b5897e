# Port skew: the clock arrival at the registers on port paths against the
# mean arrival of all of the clock's registers, midway between early and
# late, as 'signoff help timing' defines it (clocks: within 500 ps of the
# mean, at every corner, for a level with macros). The mean and each pin's
# arrival come from /opt/signoff/sdc.tcl, which the SDC sources.

# The registers on port paths: the ends of paths from the data inputs and
# the registers in the fan-in of the outputs. The data inputs include
# scan_in and the resets: the head of a scan chain and a reset
# synchronizer's first stage are port registers too (run T19 missed the
# limit by 12 ps on the head of chain 0). scan_en and test_mode stay out,
# since the flow leaves them free and they reach every register.
proc skew_port_registers {clock} {
  set clock_ports {}
  foreach other [all_clocks] {
    lappend clock_ports [get_name $other]
  }
  set inputs {}
  foreach port [get_ports -filter "direction==input" *] {
    set name [get_full_name $port]
    if {[lsearch -exact $clock_ports $name] < 0 && $name ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach pin [get_fanin -to [get_ports -filter "direction==output" *] -flat -startpoints_only] {
    lappend pins $pin
  }
  set clock_pins [dict create]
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
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $clock_pins]
}

# {pin offset} of each port register of the clock, in ns from the mean, at
# the named corner
proc port_offsets {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  # with one corner loaded, the timer calls it default
  if {![dict exists $means $corner] && [dict size $means] == 1} {
    set corner [lindex [dict keys $means] 0]
  }
  if {![dict exists $means $corner]} {
    error "port skew: no arrival of $clock at corner $corner"
  }
  set mean [dict get $means $corner]
  set offsets {}
  foreach pin [skew_port_registers $clock] {
    # clock gates are no sinks of the tree, and their arrival is not asked
    if {![dict exists $pins $pin]} {
      continue
    }
    lappend offsets [list $pin [expr {([dict get $pins $pin $corner] - $mean) * 1e9}]]
  }
  return $offsets
}

# A port register that the clock reaches more than limit ns before the mean
# gets delay cells in front of its clock pin, one for each step ns that it
# lies beyond target. Late ones are reported: a delay can't make them
# earlier.
set ::eco_skew_buffers 0
set ::port_skew_nets {}
proc delay_early_port_registers {limit target step cell corner} {
  set block [ord::get_db_block]
  set lines {}
  foreach clock {clk cfg_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    set early 0
    set late 0
    foreach item [port_offsets $clock $corner] {
      lassign $item pin offset
      if {$offset > $limit} {
        incr late
        lappend lines [format "%s late %+.3f ns %s" $clock $offset [get_full_name $pin]]
      } elseif {$offset < -$limit} {
        incr early
        set count [expr {int(ceil((-$offset - $target) / $step))}]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_skew${::eco_suffix}_$::eco_skew_buffers \
            -net_name clknet_skew${::eco_suffix}_$::eco_skew_buffers
          # insert_buffer appends a number to the net's name: take the pin's net
          [$iterm getNet] setSigType CLOCK
          incr ::eco_skew_buffers
        }
        lappend lines [format "%s early %+.3f ns %s: %d x %s" $clock $offset [get_full_name $pin] $count $cell]
      }
    }
    lappend lines "$clock: $early port registers earlier than -$limit ns, $late later than +$limit ns, at $corner"
  }
  set handle [open $::env(REPORTS)/eco_port_skew$::eco_suffix.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts "port skew: $::eco_skew_buffers delay cells"
}

# the net on a cell's output pin (a clock gate's GCLK too), or NULL
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The register clock pins (and any other clock sinks) that a clock cell
# drives, through buffers, inverters and clock gates, as {pin-name ...};
# other is set to 1 in the caller when a sink is no register's clock pin.
proc clock_sinks_of {inst other_var} {
  upvar $other_var other
  set sinks {}
  set nets [list [output_net $inst]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master]} {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
          set next [output_net $load]
          if {$next ne "NULL"} {
            lappend nets $next
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$load getName]/CLK"
      } else {
        set other 1
      }
    }
  }
  return $sinks
}

# The tree builder's balancing delays (delaybuf_*) ahead of a clock pin,
# nearest the pin first
proc delays_ahead_of {pin} {
  set found {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match delaybuf_* [$driver getName]]} {
      lappend found $driver
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$driver findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $found
}

# Port registers that the clock reaches more than limit ns after the mean
# lose balancing delays ahead of them, one at a time, latest register
# first: the delay nearest the register whose removal leaves every port
# register behind it no earlier than floor ns, and that feeds no partition
# or macro. After the tree on placement estimates (estimate 1), and again
# in the ECO on extracted parasitics (estimate 0: the net that takes the
# loads keeps its extracted parasitics until it is rerouted).
proc trim_late_port_delays {clock limit floor corner estimate {rounds 20}} {
  set block [ord::get_db_block]
  set lines {}
  set removed 0
  set stuck [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set offsets [dict create]
    foreach item [port_offsets $clock $corner] {
      dict set offsets [get_full_name [lindex $item 0]] [lindex $item 1]
    }
    set late {}
    dict for {name offset} $offsets {
      if {$offset > $limit && ![dict exists $stuck $name]} {
        lappend late [list $name $offset]
      }
    }
    if {[llength $late] == 0} {
      break
    }
    lassign [lindex [lsort -real -decreasing -index 1 $late] 0] name offset
    set chosen ""
    foreach delay [delays_ahead_of [sta::find_pin $name]] {
      set step [expr {[get_property [sta::find_pin [$delay getName]/X] arrival_max_rise] - [get_property [sta::find_pin [$delay getName]/A] arrival_max_rise]}]
      set other 0
      set earliest 1e9
      foreach sink [clock_sinks_of $delay other] {
        if {[dict exists $offsets $sink]} {
          set earliest [expr {min($earliest, [dict get $offsets $sink])}]
        }
      }
      if {!$other && $earliest - $step >= $floor} {
        set chosen $delay
        break
      }
    }
    if {$chosen eq ""} {
      dict set stuck $name 1
      lappend lines [format "%s late %+.3f ns %s: no balancing delay to take out" $clock $offset $name]
      continue
    }
    lappend lines [format "%s late %+.3f ns %s: %s (%s, %.3f ns) taken out" $clock $offset $name \
      [$chosen getName] [[$chosen getMaster] getName] $step]
    set in [[$chosen findITerm A] getNet]
    set out [output_net $chosen]
    foreach iterm [$out getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $in
      }
    }
    odb::dbInst_destroy $chosen
    odb::dbNet_destroy $out
    # on a routed database the ECO reroutes the net that took the loads
    lappend ::port_skew_nets $in
    incr removed
    # After the tree every net has placement estimates. In the ECO the
    # extracted parasitics stand: estimating again would drop them for
    # every net, and the repair would then work on estimates alone.
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  set offsets [lsort -real -index 1 [port_offsets $clock $corner]]
  lappend lines [format "%s: %d balancing delays taken out; port registers now %+.3f to %+.3f ns from the mean at %s" \
    $clock $removed [lindex $offsets 0 1] [lindex $offsets end 1] $corner]
  set stage [expr {$::eco_suffix eq "_cts" ? "cts" : "eco$::eco_suffix"}]
  set handle [open $::env(REPORTS)/${stage}_port_trim_$clock.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [lindex $lines end]
}
