// Two writes and one enable with neither a read nor a write
`timescale 1ns/1ps

module sram_enables_idle_tb;

  logic clk = 1'b0;
  logic men = 1'b0;
  logic wen = 1'b0;
  logic [7:0] addr = '0;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(1'b0), .A_ADDR(addr), .A_DIN(16'h1234), .A_DLY(1'b1),
    .A_DOUT(), .A_BM(16'hffff),
    .A_BIST_CLK(clk), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h00), .A_BIST_DIN(16'h0000), .A_BIST_BM(16'hffff),
    .B_CLK(clk), .B_MEN(1'b0), .B_WEN(1'b0), .B_REN(1'b0), .B_ADDR(8'h00), .B_DIN(16'h0000), .B_DLY(1'b1),
    .B_DOUT(), .B_BM(16'hffff),
    .B_BIST_CLK(clk), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'h00), .B_BIST_DIN(16'h0000), .B_BIST_BM(16'hffff)
  );

  always #3.75 clk = ~clk;

  initial begin
    @(negedge clk);
    men = 1'b1;
    wen = 1'b1;
    @(negedge clk);
    addr = 8'h01;
    @(negedge clk);
    wen = 1'b0;
    @(negedge clk);
    men = 1'b0;
    repeat (2) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
