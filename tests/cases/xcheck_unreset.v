// req_ready comes from a flop that no reset reaches, so it stays unknown
module mcdp_chan (clk, rst_n, req_valid, req_ready, idle);
  input clk;
  input rst_n;
  input req_valid;
  output req_ready;
  output idle;
  wire tie;
  wire next;

  sg13g2_tiehi keep (.L_HI(tie));
  sg13g2_inv_1 invert (.A(req_ready), .Y(next));
  sg13g2_dfrbpq_1 ready (.CLK(clk), .D(next), .RESET_B(tie), .Q(req_ready));
  sg13g2_dfrbpq_1 quiet (.CLK(clk), .D(1'b1), .RESET_B(rst_n), .Q(idle));
endmodule
