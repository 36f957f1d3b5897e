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
