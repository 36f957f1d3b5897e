# word, status and configuration interfaces, through the corridor to the
# top's registers on clk

set inputs [get_ports {rst_n req_valid req_write req_partial req_addr[*] wd_valid wd_word[*] wd_strb[*]
  rd_ready cfg_* dcmd_req dcmd_kind[*] dcmd_bank[*] dcmd_addr[*] bist_start bist_background}]
set outputs [get_ports {req_ready wd_ready rd_valid rd_word[*] rd_uncorr wrsp_* err_* dcmd_ack
  bist_busy bist_done bist_refused bist_fail bist_fail_macro[*] idle}]

set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.02 $outputs

# register and wire on the top's side are absolute, so shift keeps the same figures
set core [port_reference clk]
set_input_delay {*}$core -max 2.55 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 2.3 $outputs
set_output_delay {*}$core -min 0.0 $outputs
