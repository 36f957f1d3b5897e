# scan ports: 30% of the period of the clock each one serves; scan_en and
# test_mode count from clk, the tighter of the two

set core_inputs [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set config_inputs [get_ports {scan_in[1]}]
set config_outputs [get_ports {scan_out[1]}]
set both [get_ports {scan_en test_mode}]

set_driving_cell -lib_cell sg13g2_buf_4 [concat $core_inputs $config_inputs $both]
set_load 0.01 [concat $core_outputs $config_outputs]

if {$mode eq "shift"} {
  set core_outside 12.0
  set config_outside 12.0
} else {
  set core_outside 2.25
  set config_outside 4.5
}
set core [port_reference clk]
set config [port_reference cfg_clk]
set_input_delay {*}$core -max $core_outside [concat $core_inputs $both]
set_input_delay {*}$core -min 0.0 [concat $core_inputs $both]
set_output_delay {*}$core -max $core_outside $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$config -max $config_outside $config_inputs
set_input_delay {*}$config -min 0.0 $config_inputs
set_output_delay {*}$config -max $config_outside $config_outputs
set_output_delay {*}$config -min 0.0 $config_outputs
