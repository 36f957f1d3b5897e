# One step of the view derate check (scripts/view_derate_check.py), in sta.
# STEP=view writes the block's view, derates folded in where FOLD is 1;
# STEP=time times the top on the view (VIEW set) or flat (VIEW unset) and
# prints the worst setup and hold slack with the derates and without.
source flow/scripts/view_derate.tcl

proc constrain {} {
  create_clock -name clk -period 5 [get_ports clk]
  set_propagated_clock [all_clocks]
}

read_liberty $::env(LIBERTY)
if {$::env(STEP) eq "view"} {
  read_verilog $::env(BLOCK)
  link_design view_derate_block
  constrain
  set_input_delay 0 -clock clk [get_ports a]
  set_output_delay 0 -clock clk [get_ports q]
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
