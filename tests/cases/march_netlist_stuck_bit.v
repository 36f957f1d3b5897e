// Two-port SRAM array whose bit 0 is stuck at 0 in every word, in place of the
// kit's behavioural array under the macros' own models
module SRAM_2P_behavioral_bm_bist (A_CLK, A_DLY, A_MEN, A_ADDR, A_DIN, A_BM, A_WEN, A_REN, A_DOUT,
  A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_CLK,
  B_CLK, B_DLY, B_MEN, B_ADDR, B_DIN, B_BM, B_WEN, B_REN, B_DOUT,
  B_BIST_EN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_CLK);

  parameter P_DATA_WIDTH = 20;
  parameter P_ADDR_WIDTH = 9;

  input A_CLK, A_DLY, A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_CLK;
  input B_CLK, B_DLY, B_MEN, B_WEN, B_REN, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_CLK;
  input [P_ADDR_WIDTH-1:0] A_ADDR, A_BIST_ADDR, B_ADDR, B_BIST_ADDR;
  input [P_DATA_WIDTH-1:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM, B_DIN, B_BM, B_BIST_DIN, B_BIST_BM;
  output reg [P_DATA_WIDTH-1:0] A_DOUT;
  output reg [P_DATA_WIDTH-1:0] B_DOUT;

  reg [P_DATA_WIDTH-1:0] words [0:(1 << P_ADDR_WIDTH) - 1];
  localparam [P_DATA_WIDTH-1:0] STUCK = 1;

  // port A
  wire a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [P_ADDR_WIDTH-1:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge a_clk) begin
    if (a_men && a_wen)
      words[a_addr] <= ((words[a_addr] & ~a_bm) | (a_din & a_bm)) & ~STUCK;
    else if (a_men && a_ren)
      A_DOUT <= words[a_addr];
  end

  // port B
  wire b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [P_ADDR_WIDTH-1:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [P_DATA_WIDTH-1:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [P_DATA_WIDTH-1:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  always @(posedge b_clk) begin
    if (b_men && b_wen)
      words[b_addr] <= ((words[b_addr] & ~b_bm) | (b_din & b_bm)) & ~STUCK;
    else if (b_men && b_ren)
      B_DOUT <= words[b_addr];
  end

endmodule
