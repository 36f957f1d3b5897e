# One step of the view derate check (scripts/view_derate_check.py), in sta.
# STEP=view writes the block's view, derates folded in where FOLD is 1, with
# the input delay counted from r2's clock pin (clk2) where REFERENCE is set;
# STEP=time times the top on the view (VIEW set) or flat (VIEW unset) and
# prints the worst setup and hold slack with the derates and without.
source flow/scripts/view_derate.tcl

proc constrain {} {
  create_clock -name clk -period 5 [get_ports clk]
  if {[llength [get_ports -quiet clk2]]} {
    create_clock -name clk2 -period 5 [get_ports clk2]
  }
  set_propagated_clock [all_clocks]
}

read_liberty $::env(LIBERTY)
if {$::env(STEP) eq "view"} {
  read_verilog $::env(BLOCK)
  link_design view_derate_block
  constrain
  # the partition's budgets count from a register's clock pin
  if {[info exists ::env(REFERENCE)]} {
    # the SDC helpers that the project's SDC reads, under which a delay
    # with a reference pin can't be replaced by one on another clock, so that
    # the offsets keep it while they time paths to clk
    source /opt/signoff/sdc.tcl
    set_input_delay 0 -clock clk2 -reference_pin [get_pins r2/CLK] [get_ports a]
  } else {
    set_input_delay 0 -clock clk [get_ports a]
  }
  set_output_delay 0 -clock clk [get_ports {q q2}]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  write_timing_model -library_name view_derate_block -cell_name view_derate_block $::env(OUT)
  if {$::env(FOLD)} {
    view_derate::fold_view_derates $::env(OUT) [view_derate::derate_offsets]
  }
} else {
  if {[info exists ::env(VIEW)]} {
    read_liberty $::env(VIEW)
  } else {
    read_verilog $::env(BLOCK)
  }
  read_verilog $::env(TOP)
  link_design view_derate_top
  constrain
  foreach pass {derated nominal} {
    if {$pass eq "derated"} {
      set_timing_derate -early 0.95
      set_timing_derate -late 1.05
    } else {
      unset_timing_derate
    }
    foreach delay {max min} {
      set ends [find_timing_paths -from [get_pins r0/CLK] -path_delay $delay]
      if {[llength $ends] != 1} {
        puts "FAIL view_derate: no path from r0"
        exit 1
      }
      puts [format "SLACK %s %s %.5f" $pass $delay [get_property [lindex $ends 0] slack]]
    }
  }
}
