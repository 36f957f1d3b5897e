// A block for the view derate check: three clock buffers ahead of register r,
// three buffers on its data input a, and its output q straight from it; a
// second clock port clk2 clocks register r2 through one buffer, whose clock
// pin the input delay of a counts from in one of the check's views.
module view_derate_block (input clk, input clk2, input a, output q, output q2);
  wire c1, c2, c3, d1, d2, d3, e1;
  sg13g2_buf_1 cb1 (.A(clk), .X(c1));
  sg13g2_buf_1 cb2 (.A(c1), .X(c2));
  sg13g2_buf_1 cb3 (.A(c2), .X(c3));
  sg13g2_buf_1 b1 (.A(a), .X(d1));
  sg13g2_buf_1 b2 (.A(d1), .X(d2));
  sg13g2_buf_1 b3 (.A(d2), .X(d3));
  sg13g2_dfrbp_1 r (.CLK(c3), .D(d3), .RESET_B(1'b1), .Q(q), .Q_N());
  sg13g2_buf_1 eb1 (.A(clk2), .X(e1));
  sg13g2_dfrbp_1 r2 (.CLK(e1), .D(q), .RESET_B(1'b1), .Q(q2), .Q_N());
endmodule
