# AXI4-Lite, interrupt and configuration reset, on cfg_clk

set inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
  axil_araddr[*] axil_arvalid axil_rready cfg_rst_n}]
set outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
  axil_rdata[*] axil_rresp[*] axil_rvalid irq}]

set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.01 $outputs

if {$mode eq "shift"} {
  set outside 12.0
} else {
  set outside 8.2
}
set config [port_reference cfg_clk]
set_input_delay {*}$config -max $outside $inputs
set_input_delay {*}$config -min 0.0 $inputs
set_output_delay {*}$config -max $outside $outputs
set_output_delay {*}$config -min 0.0 $outputs
