// Half of each partition's flops and none of the top's behind a gate
module mcdp_chan (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output [1:0] q;
  wire gated;
  wire buffered;

  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated));
  sg13g2_buf_8 tree (.A(gated), .X(buffered));
  sg13g2_dfrbpq_1 behind (.CLK(buffered), .D(d), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 free (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(q[1]));
endmodule

module mcdp_top (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output [9:0] q;

  mcdp_chan u_chan0 (.clk(clk), .enable(enable), .d(d), .q(q[1:0]));
  mcdp_chan u_chan1 (.clk(clk), .enable(enable), .d(d), .q(q[3:2]));
  mcdp_chan u_chan2 (.clk(clk), .enable(enable), .d(d), .q(q[5:4]));
  mcdp_chan u_chan3 (.clk(clk), .enable(enable), .d(d), .q(q[7:6]));
  sg13g2_sdfrbpq_1 first (.CLK(clk), .D(d), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .Q(q[8]));
  sg13g2_sdfrbpq_1 second (.CLK(clk), .D(d), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .Q(q[9]));
endmodule
