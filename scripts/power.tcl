# Standard-cell power of the three workloads at the typical corner

proc fail {text} {
  puts "FAIL power: $text"
  exit 1
}

foreach name {LIBERTY CHAN_NETLIST TOP_NETLIST CHAN_SPEF TOP_SPEF SDC ACTIVITY} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set activity $::env(ACTIVITY)
foreach run {workload one_channel idle} {
  if {![dict exists $activity $run]} {
    fail "no activity for the run $run"
  }
}
foreach file [concat $::env(LIBERTY) $::env(CHAN_NETLIST) $::env(TOP_NETLIST) $::env(SDC) [dict values $activity]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# design
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(CHAN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mcdp_top
set partitions [get_cells -filter "ref_name == mcdp_chan" *]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions linked, 4 expected"
}

# Before routing there is no SPEF: the figures then leave out wire load
# and stand as estimates.
set extracted [expr {[file exists $::env(CHAN_SPEF)] && [file exists $::env(TOP_SPEF)]}]
if {$extracted} {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(CHAN_SPEF)
  }
  set ::clock_tree_built 1
}
set ::env(MODE) func
unset -nocomplain ::env(FLOW_SDC)
read_sdc $::env(SDC)
if {$extracted} {
  set_propagated_clock [all_clocks]
}

# one figure a group from the JSON report, in mW
proc group_power {text group} {
  if {![regexp "\"$group\": \\{\[^\\}\]*\"total\": (\[-+0-9.eE\]+)" $text -> watts]} {
    fail "report_power gave no $group total"
  }
  return [expr {$watts * 1e3}]
}

set minimum_annotated_pct 95.0
set report [file join [file dirname [lindex [dict values $activity] 0]] power_report.json]
set cells [dict create]
foreach run {workload one_channel idle} {
  read_saif -scope mcdp_tb/dut [dict get $activity $run]

  # share of pins that the simulation annotates; OpenSTA guesses the rest
  report_activity_annotation > $report.annotation
  set handle [open $report.annotation]
  set counts [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} [read $handle]]
  close $handle
  set pins 0
  set annotated 0
  foreach {line origin count} $counts {
    incr pins $count
    if {$origin eq "saif"} {
      set annotated $count
    }
  }
  if {$pins == 0} {
    fail "$run: report_activity_annotation gave no counts"
  }
  set covered [expr {100.0 * $annotated / $pins}]
  puts [format "FIGURE power_%s_annotated_pct %.1f" $run $covered]
  if {$covered < $minimum_annotated_pct} {
    fail [format "%s: the simulation annotates %.1f%% of the pins, at least %.0f%% needed" $run $covered $minimum_annotated_pct]
  }
  report_power -format json > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set total [group_power $text Total]
  set macro [group_power $text Macro]
  dict set cells $run [expr {$total - $macro}]
  puts [format "FIGURE power_%s_total_mw %.3f" $run $total]
  puts [format "FIGURE power_%s_macro_mw %.3f" $run $macro]
  puts [format "FIGURE power_%s_cells_mw %.3f" $run [dict get $cells $run]]
}

set full [dict get $cells workload]
set failures 0
foreach {run limit} {idle 0.15 one_channel 0.40} {
  set share [expr {[dict get $cells $run] / $full}]
  puts [format "FIGURE power_%s_share_pct %.1f" $run [expr {100 * $share}]]
  set words [format "%s: standard cells %.3f mW, %.1f%% of full load (%.3f mW), at most %.0f%%" \
    $run [dict get $cells $run] [expr {100 * $share}] $full [expr {100 * $limit}]]
  if {!$extracted} {
    append words ", without parasitics"
  }
  if {$share <= $limit} {
    puts "PASS power: $words"
  } else {
    puts "FAIL power: $words"
    incr failures
  }
}
if {!$extracted} {
  fail "no parasitics ($::env(CHAN_SPEF) or $::env(TOP_SPEF) missing), so the figures above are estimates"
}
exit [expr {$failures > 0}]
