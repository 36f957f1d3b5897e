// mcdp_top in shift: scan_en and test_mode high, both resets released, both
// clocks in phase at the shift period
module scan_shift_dut (
  input  logic       clk,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  mcdp_top dut (
    .clk(clk),
    .cfg_clk(clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
