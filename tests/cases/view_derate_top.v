// The top of the view derate check: a register into the block and one after
// it, both of the block's clocks from one port.
module view_derate_top (input clk, input x, output y, output y2);
  wire a, q;
  sg13g2_dfrbp_1 r0 (.CLK(clk), .D(x), .RESET_B(1'b1), .Q(a), .Q_N());
  view_derate_block u (.clk(clk), .clk2(clk), .a(a), .q(q), .q2(y2));
  sg13g2_dfrbp_1 r1 (.CLK(clk), .D(q), .RESET_B(1'b1), .Q(y), .Q_N());
endmodule
