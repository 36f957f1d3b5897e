# Bad case of the flat timing check: the DFI's output budget and the
# AXI4-Lite one on irq, on the netlists of tests/cases/reset_assertion_*.v
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name cfg_clk -period 15.0 [get_ports cfg_clk]
set_clock_groups -asynchronous -group clk -group cfg_clk
set_input_delay -clock clk 2.0 [get_ports {rst_n command_next}]
set_input_delay -clock cfg_clk 2.0 [get_ports {cfg_rst_n irq_next}]
set_output_delay -clock clk 2.6 [get_ports dfi*]
set_output_delay -clock cfg_clk 8.2 [get_ports irq]
