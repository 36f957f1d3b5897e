# Flat timing of mcdp_top on the partitions' own netlists, one corner and mode a session

proc fail {text} {
  puts "FAIL flat_timing: $text"
  exit 1
}

foreach name {CORNER MODE LIBERTY CHAN_NETLIST TOP_NETLIST CHAN_SPEF TOP_SPEF SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set label ${mode}_$corner
foreach file [concat $::env(LIBERTY) $::env(CHAN_NETLIST) $::env(TOP_NETLIST) $::env(SDC)] {
  if {![file exists $file]} {
    fail "$label: $file is missing"
  }
}

# Without parasitics the session still reports, as an estimate, but the
# check fails.
set missing {}
foreach file [list $::env(CHAN_SPEF) $::env(TOP_SPEF)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}

# netlists
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(CHAN_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design mcdp_top]} {
  fail "$label: mcdp_top does not link"
}
set partitions [get_cells -filter "ref_name == mcdp_chan" *]
if {[llength $partitions] != 4} {
  fail "$label: [llength $partitions] partitions linked, 4 expected"
}

# parasitics
if {![llength $missing]} {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(CHAN_SPEF)
  }
}

# constraints; the clocks are propagated once the trees are built
set ::MODE $mode
set ::env(MODE) $mode
unset -nocomplain ::env(FLOW_SDC)
if {![llength $missing]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {![llength $missing]} {
  set_propagated_clock [all_clocks]
}

# slack
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts [format "FIGURE flat_setup_wns_ns_%s %.3f" $label $setup]
puts [format "FIGURE flat_setup_tns_ns_%s %.3f" $label $setup_total]
puts [format "FIGURE flat_hold_wns_ns_%s %.3f" $label $hold]
puts [format "FIGURE flat_hold_tns_ns_%s %.3f" $label $hold_total]

# The register bridge's crossings, both ways. Both clock pins come from one
# source, so the smaller of these is the skew that the pins can take.
foreach {from to} {cfg_clk clk clk cfg_clk} {
  if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
    continue
  }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
    if {[llength $paths]} {
      puts [format "FIGURE flat_%s_%s_to_%s_ns_%s %.3f" $kind $from $to $label [get_property [lindex $paths 0] slack]]
    }
  }
}

# recovery and removal from each region's release register
foreach pin [get_pins -quiet -hierarchical -filter "direction == output" {*release_*/Q}] {
  set region [regsub {\$_DFF.*} [get_full_name [get_cells -of_objects $pin]] {}]
  foreach {kind delay} {recovery max removal min} {
    set paths [find_timing_paths -from $pin -path_delay $delay -group_path_count 20]
    set worst {}
    foreach path $paths {
      set end [get_property $path endpoint]
      if {[string match *RESET_B [get_full_name $end]] && ($worst eq {} || [get_property $path slack] < $worst)} {
        set worst [get_property $path slack]
      }
    }
    if {$worst ne {}} {
      puts [format "FIGURE flat_%s_ns_%s_%s %.3f" $kind $label $region $worst]
    }
  }
}

# Reset assertion. The interface promises that a reset changes the DFI pins,
# the AXI4 and AXI4-Lite readies and valids and irq on clock edges alone, so
# the registers that drive them clear synchronously. A register that clears on
# the level of a reset instead puts a path through its clear pin onto the
# pin, which OpenSTA leaves out unless its preset and clear arcs are enabled.
# The figure per DFI channel is the slack from the release registers into the
# registers that drive its pins, which is the assertion's own timed path. In
# shift the reset pins drive the regions past the release registers, so there
# is no such path to report.
set edge_pins {}
set edge_names {}
foreach port [get_ports -quiet {dfi* axi_*ready axi_*valid axil_*ready axil_*valid irq}] {
  if {[get_property $port direction] eq "output"} {
    lappend edge_pins $port
    lappend edge_names [get_full_name $port]
  }
}
set release_cells [get_cells -of_objects [get_pins -quiet -hierarchical -filter "direction == output" {*release_*/Q}]]
if {![llength $edge_pins] || ![llength $release_cells]} {
  fail "$label: no DFI or AXI4 output pins ([llength $edge_pins]) or no release registers ([llength $release_cells])"
}
for {set channel 0} {$channel < 4 && $mode ne "shift"} {incr channel} {
  set drivers [get_fanin -to [get_ports dfi${channel}_*] -startpoints_only -only_cells -flat]
  set paths [find_timing_paths -from $release_cells -to $drivers -path_delay max]
  if {![llength $paths]} {
    fail "$label: no timed path from a release register to the registers of dfi${channel}"
  }
  puts [format "FIGURE flat_reset_assertion_dfi%d_ns_%s %.3f" $channel $label [get_property [lindex $paths 0] slack]]
}

set sta_preset_clear_arcs_enabled 1
set clear_pins [get_pins -quiet -hierarchical -filter "direction == input" {*/RESET_B *SET_B}]
set through_clear {}
if {[llength $clear_pins]} {
  foreach path [find_timing_paths -through $clear_pins -to [all_outputs] -path_delay max \
                  -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    if {[lsearch -exact $edge_names $end] >= 0} {
      lappend through_clear [format "%s (%.3f ns, from %s)" $end [get_property $path slack] \
                               [get_full_name [get_property $path startpoint]]]
    }
  }
}
set sta_preset_clear_arcs_enabled 0
puts [format "FIGURE flat_reset_clear_pins_%s %d" $label [llength $through_clear]]

set failed 0
if {[llength $through_clear]} {
  foreach line $through_clear {
    puts "FAIL flat_timing: $label: reset assertion reaches $line through a clear or preset pin"
  }
  set failed 1
}
if {$setup < 0 || $hold < 0} {
  puts [format "FAIL flat_timing: %s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
  set failed 1
}
if {[llength $missing]} {
  fail "$label: no parasitics ([join $missing {, }] missing), so the slack above is without wires"
}
if {$failed} {
  exit 1
}
puts [format "PASS flat_timing: %s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
