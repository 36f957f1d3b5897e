# DFI, through buffers and wire to the die's south edge and the PHY

set inputs [get_ports {dfi_rddata[*] dfi_rddata_valid dfi_init_complete}]
set outputs [get_ports {dfi_address[*] dfi_bank[*] dfi_cs_n dfi_ras_n dfi_cas_n dfi_we_n dfi_cke
  dfi_wrdata[*] dfi_wrdata_en dfi_rddata_en dfi_init_start}]

set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.01 $outputs

# the PHY's 2.6 ns, or the tester's 30% in shift, plus the corridor
if {$mode eq "shift"} {
  set outside 12.6
} else {
  set outside 3.2
}
set core [port_reference clk]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0.0 $outputs
