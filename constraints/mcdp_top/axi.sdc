# AXI4 slave and the core reset, on clk; the interconnect is far

set inputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid
  axi_wdata[*] axi_wstrb[*] axi_wuser[*] axi_wlast axi_wvalid axi_bready
  axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set outputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready
  axi_rid[*] axi_rdata[*] axi_ruser[*] axi_rresp[*] axi_rlast axi_rvalid}]

set_driving_cell -lib_cell sg13g2_buf_4 [concat $inputs [get_ports rst_n]]
set_load 0.02 $outputs

if {$mode eq "shift"} {
  set outside 12.0
} else {
  set outside 3.4
}
set core [port_reference clk]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0.0 $outputs

# the SoC's reset controller releases rst_n on clk
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
