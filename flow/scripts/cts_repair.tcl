source flow/scripts/load.tcl

# repair_timing leaves paths into clock-gate enables alone, so their cells
# are sized up here, a step at a time, as long as the endpoint gains. Paths
# are read into names first, since a resize frees them.
proc upsize_gate_enables {margin {rounds 10}} {
  set sized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
      if {![string match *gcp* [get_name [[[$path_end pin] instance] cell]]]} {
        continue
      }
      set insts {}
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        set inst [$pin instance]
        if {[regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp)} [get_name [$inst cell]]]} {
          break
        }
        if {[sta::pin_direction $pin] eq "output"} {
          lappend insts [get_full_name $inst]
        }
      }
      lappend ends [list [get_full_name [$path_end pin]] [lsort -unique $insts]]
    }
    if {![llength $ends]} {
      break
    }
    set before $sized
    foreach end $ends {
      lassign $end endpoint insts
      set endpoint [get_pins $endpoint]
      set slack [get_property $endpoint slack_max]
      foreach name $insts {
        set cell [get_property [get_cells $name] ref_name]
        if {![regexp {^(.*)_(\d+)$} $cell -> base drive]} {
          continue
        }
        set bigger {}
        foreach candidate [get_lib_cells */${base}_*] {
          set candidate_name [get_name $candidate]
          if {[regexp "^${base}_(\\d+)\$" $candidate_name -> size] && $size > $drive
              && $candidate_name ni $::env(DONT_USE_CELLS)} {
            lappend bigger [list $size $candidate_name]
          }
        }
        if {![llength $bigger]} {
          continue
        }
        replace_cell $name [lindex [lsort -integer -index 0 $bigger] 0 1]
        set now [get_property $endpoint slack_max]
        if {$now > $slack} {
          set slack $now
          incr sized
        } else {
          replace_cell $name $cell
        }
      }
    }
    if {$sized == $before} {
      break
    }
  }
  puts "clock-gate enable paths: $sized cells sized up"
}

# repair_timing can string dozens of rebuffer cells along one side path and
# then fail on it. Chains of at least the given length are taken out again,
# and the paths repaired once more without new buffers.
proc remove_buffer_chains {length} {
  set block [ord::get_db_block]
  set next [dict create]
  set chained [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set chained [lindex $loads 0] 1
    }
  }
  set names {}
  dict for {start load} $next {
    if {[dict exists $chained $start]} {
      continue
    }
    set chain [list $start]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $length} {
      lappend names {*}$chain
    }
  }
  puts "rebuffer chains of $length or more: [llength $names] buffers removed"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# The port budgets follow the tree: with the flag set, the SDC counts them
# from the registers' mean clock arrival.
set ::clock_tree_built 1
set mode $::env(MODE)
set source [expr {$mode eq "func" ? "4_1_cts" : "4_2_func"}]
load_stage $source {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The top's corridor is crowded at its centre: its cells may move further.
set legalize [expr {$::env(MAX_DISPLACEMENT) eq "" ? {} : [list -max_displacement $::env(MAX_DISPLACEMENT)]}]

# The tree builder moves each clock gate to its registers, which leaves long
# enable wires behind: buffer them first.
if {$mode eq "func"} {
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
  detailed_placement {*}$legalize
  estimate_parasitics -placement
}

# Setup at the slow corner, hold at both. Shift runs a second session with
# test_mode and scan_en held to 1, for hold alone: there every clock gate is
# open and the scan paths between gated and free branches are the ones that
# count.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
  if {[remove_buffer_chains 6]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -skip_buffering
  }
  upsize_gate_enables $::env(CTS_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement {*}$legalize
check_placement
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_${mode}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_${mode}_hold_paths.txt
set stage [expr {$mode eq "func" ? "4_2_func" : "4_cts"}]
stage_summary $stage "after the tree, repaired in $mode"

# placement, with the hold buffers lit
gui::clear_highlights -1
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
select -name "hold*" -type Inst -highlight 0
layout_image $stage
gui::clear_selections

save_stage $stage
