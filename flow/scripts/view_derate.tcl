# The on-chip variation derates of the SDC, folded into a timing view's
# setup and hold arcs.
#
# write_timing_model leaves set_timing_derate out of every arc. The top then
# derates the view's delay arcs (clock to output) as it derates any cell, but
# not its setup and hold arcs, since it takes them as checks. Each of those
# arcs stands for a path inside the block from the input to a register, less
# the clock's insertion to that register, so the top read both without the
# derate: 5% of their sum, up to 0.24 ns at the slow corner, which flat
# timing across the partition's edge showed (run T22, the path from the top's
# cfg_ref_en register to u_dfi.gate_enable in u_chan3).
#
# derate_offsets measures, for each input, clock and data edge, how much the
# derates take from the worst setup and hold slack of paths from that input
# to that clock's registers (inputs timed from the clock's ideal edge, so
# that the offset is the block's own), and fold_view_derates adds those
# offsets to the view's arcs.

namespace eval view_derate {}

# {slack start} in ns of the worst path from one input, data edge and check
# to the registers of one clock, start being the data's arrival at the input
# (its input delay and the clock arrival that delay counts from), or "" where
# no path is timed
proc view_derate::worst_path {port edge delay clock} {
  set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e10} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set worst [list $slack $start]
    }
  }
  return $worst
}

# A dict of {input clock_port} -> {setup_rise setup_fall hold_rise hold_fall}
# offsets, each input timed to each clock's registers in turn. An input is
# timed from that clock's ideal edge where its input delay can be replaced;
# one whose delay counts from a reference pin keeps it (OpenSTA can't replace
# that), and what the derates do to its start, the reference pin's clock
# arrival, is taken out of the offset. The derates are unset at the end, so
# call it after write_timing_model.
proc view_derate::derate_offsets {} {
  set clocks {}
  set sources {}
  foreach clock [all_clocks] {
    set ports {}
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
    lappend clocks $clock $ports
    lappend sources {*}$ports
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend ports $port
    }
  }

  set measured {}
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      unset_timing_derate
    }
    foreach {clock clock_ports} $clocks {
      foreach port $ports {
        catch {set_input_delay 0.0 -clock $clock $port}
      }
      foreach port $ports {
        set row {}
        foreach delay {max min} {
          foreach edge {rise fall} {
            lappend row [worst_path $port $edge $delay $clock]
          }
        }
        foreach clock_port $clock_ports {
          dict set measured $pass [list [get_full_name $port] $clock_port] $row
        }
      }
    }
  }

  # setup: the derated slack's loss, less what the start lost to the
  # derates; hold: the same with the start's change the other way round
  set offsets {}
  dict for {key derated} [dict get $measured derated] {
    set nominal [dict get $measured nominal $key]
    set row {}
    foreach a $derated b $nominal check {setup setup hold hold} {
      if {$a eq "" || $b eq ""} {
        lappend row ""
        continue
      }
      lassign $a slack_derated start_derated
      lassign $b slack_nominal start_nominal
      set start [expr {$start_derated - $start_nominal}]
      if {$check eq "setup"} {
        lappend row [expr {$slack_nominal - $slack_derated - $start}]
      } else {
        lappend row [expr {$slack_nominal - $slack_derated + $start}]
      }
    }
    dict set offsets $key $row
  }
  return $offsets
}

# Rewrites the view in place: each value of a setup or hold arc's (or a
# recovery or removal arc's, as setup and hold)
# rise_constraint (fall_constraint) gets the offset of its pin's rising
# (falling) data. An arc of a pin without a measured offset is an error.
# Returns the report's lines.
proc view_derate::fold_view_derates {lib offsets} {
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle

  set out {}
  set report {}
  set pin ""
  set type ""
  set table ""
  set changed 0
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set type ""
      set related ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+?)\s*;} $line -> kind]} {
      set type $kind
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set type ""
      set related ""
      set table ""
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint)\s*\(} $line -> kind]} {
      set table $kind
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line]} {
      set table ""
    }
    if {$table ne "" && [regexp {^(setup|hold|recovery|removal)_} $type -> check] && [regexp {values\s*\(} $line]} {
      set check [string map {recovery setup removal hold} $check]
      if {![dict exists $offsets [list $pin $related]]} {
        error "view_derate: pin $pin has a $type arc to $related but no measured offset"
      }
      lassign [dict get $offsets [list $pin $related]] setup_rise setup_fall hold_rise hold_fall
      set offset [set ${check}_[expr {$table eq "rise_constraint" ? "rise" : "fall"}]]
      if {$offset eq ""} {
        error "view_derate: pin $pin has a $type $table to $related but no timed path for it"
      }
      set new ""
      set rest $line
      while {[regexp -indices {[-+]?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?} $rest span]} {
        lassign $span from to
        append new [string range $rest 0 [expr {$from - 1}]]
        append new [format "%.5f" [expr {[string range $rest $from $to] + $offset}]]
        set rest [string range $rest [expr {$to + 1}] end]
      }
      append new $rest
      set line $new
      incr changed
      lappend report [format "%-24s %-8s %-14s %-15s %+.4f" $pin $related $type $table $offset]
      if {![regexp {\)\s*;} $line]} {
        error "view_derate: a table of pin $pin runs over several lines"
      }
    }
    lappend out $line
  }
  if {$changed == 0} {
    error "view_derate: $lib has no setup or hold arc"
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $report
}
