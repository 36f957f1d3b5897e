# Share of flops behind a clock gate, over the whole die

foreach name {CHAN_NETLIST TOP_NETLIST LIBERTY} {
  if {![info exists ::env($name)]} {
    puts "FAIL gate_share: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LIBERTY) $::env(CHAN_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $file]} {
    puts "FAIL gate_share: $file is missing"
    exit 1
  }
}

foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(CHAN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mcdp_top

set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set minimum_pct 90.0

# flops of each level; a partition's flops sit under u_chanN
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*"]
if {[llength $flops] == 0} {
  puts "FAIL gate_share: no flop in the netlists"
  exit 1
}

# walk forward from every gate output through buffers and inverters
set gated [dict create]
set queue [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1"] -filter "direction == output"]
set gate_count [llength $queue]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {[$load is_top_level_port] || ![$load is_leaf] || [get_property $load direction] ne "input"} {
      continue
    }
    set cell [get_property [$load instance] ref_name]
    if {[string match sg13g2_*df* $cell] && [get_property $load lib_pin_name] eq "CLK"} {
      dict set gated [get_full_name [$load instance]] 1
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      lappend queue {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
    }
  }
  $pins finish
}

# count by level
set counts [dict create partitions {0 0} top {0 0}]
foreach flop $flops {
  set name [get_full_name $flop]
  set level [expr {[regexp {^u_chan\d+/} $name] ? "partitions" : "top"}]
  lassign [dict get $counts $level] total behind
  dict set counts $level [list [incr total] [expr {$behind + [dict exists $gated $name]}]]
}

set die_total 0
set die_behind 0
foreach level {partitions top} {
  lassign [dict get $counts $level] total behind
  incr die_total $total
  incr die_behind $behind
  set share [expr {$total ? 100.0 * $behind / $total : 0.0}]
  puts [format "FIGURE gate_share_%s_flops %d" $level $total]
  puts [format "FIGURE gate_share_%s_pct %.1f" $level $share]
}
set share [expr {100.0 * $die_behind / $die_total}]
puts [format "FIGURE gate_share_clock_gates %d" $gate_count]
puts [format "FIGURE gate_share_pct %.1f" $share]
if {$share >= $minimum_pct} {
  puts [format "PASS gate_share: %d of %d flops behind a gate (%.1f%%, at least %.0f%%)" $die_behind $die_total $share $minimum_pct]
} else {
  puts [format "FAIL gate_share: %d of %d flops behind a gate (%.1f%%, at least %.0f%% needed)" $die_behind $die_total $share $minimum_pct]
  exit 1
}
