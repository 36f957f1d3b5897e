// mcdp_chan in shift: scan_en and test_mode high, reset released
module scan_shift_dut (
  input  logic       clk,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  mcdp_chan dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  assign scan_out[9:2] = '0;

endmodule
