# Bad case of the flat timing check: the DFI's output budget on the
# netlists of tests/cases/reset_assertion_*.v
create_clock -name clk -period 7.5 [get_ports clk]
set_input_delay -clock clk 2.0 [get_ports {rst_n command_next}]
set_output_delay -clock clk 2.6 [get_ports dfi*]
