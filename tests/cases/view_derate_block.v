// A block for the view derate check: three clock buffers ahead of one
// register, three buffers on its data input, and its output straight from it.
module view_derate_block (input clk, input a, output q);
  wire c1, c2, c3, d1, d2, d3;
  sg13g2_buf_1 cb1 (.A(clk), .X(c1));
  sg13g2_buf_1 cb2 (.A(c1), .X(c2));
  sg13g2_buf_1 cb3 (.A(c2), .X(c3));
  sg13g2_buf_1 b1 (.A(a), .X(d1));
  sg13g2_buf_1 b2 (.A(d1), .X(d2));
  sg13g2_buf_1 b3 (.A(d2), .X(d3));
  sg13g2_dfrbp_1 r (.CLK(c3), .D(d3), .RESET_B(1'b1), .Q(q), .Q_N());
endmodule
