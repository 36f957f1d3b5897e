// Bad case of the flat timing check: a partition whose DFI command bit
// clears on the level of its reset, as the formatter's command register did
// before it cleared synchronously
module mcdp_chan (clk, rst_n, command_next, dfi_cs_n);
  input clk;
  input rst_n;
  input command_next;
  output dfi_cs_n;

  wire command_q;

  sg13g2_dfrbp_1 command_reg (.CLK(clk), .D(command_next), .RESET_B(rst_n), .Q(command_q), .Q_N(dfi_cs_n));
endmodule
