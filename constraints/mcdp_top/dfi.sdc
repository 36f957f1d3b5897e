# DFI of the four channels, on clk; the PHYs abut

set inputs [get_ports {dfi*_rddata[*] dfi*_rddata_valid dfi*_init_complete}]
set outputs [get_ports {dfi*_address[*] dfi*_bank[*] dfi*_cs_n dfi*_ras_n dfi*_cas_n dfi*_we_n dfi*_cke
  dfi*_wrdata[*] dfi*_wrdata_en dfi*_rddata_en dfi*_init_start}]

set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.01 $outputs

if {$mode eq "shift"} {
  set outside 12.0
} else {
  set outside 2.6
}
set core [port_reference clk]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0.0 $outputs
