# scan ports: scan_in and scan_out straight down the north strip from the
# top's pins above them, scan_en and test_mode along it from the die's centre

set data_inputs [get_ports {scan_in[*]}]
set data_outputs [get_ports {scan_out[*]}]
set controls [get_ports {scan_en test_mode}]

set_driving_cell -lib_cell sg13g2_buf_4 [concat $data_inputs $controls]
set_load 0.01 $data_outputs

# the tester's 30% of the period, plus the strip
if {$mode eq "shift"} {
  set data_outside 12.3
  set control_outside 14.0
} else {
  set data_outside 2.55
  set control_outside 4.25
}
set core [port_reference clk]
set_input_delay {*}$core -max $data_outside $data_inputs
set_input_delay {*}$core -min 0.0 $data_inputs
set_output_delay {*}$core -max $data_outside $data_outputs
set_output_delay {*}$core -min 0.0 $data_outputs
set_input_delay {*}$core -max $control_outside $controls
set_input_delay {*}$core -min 0.0 $controls
