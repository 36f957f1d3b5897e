// Two-port 256-word SRAM behind its functional and BIST ports. Port A writes
// and port B reads, in both modes. Bit masks are tied to ones because every
// write is a whole codeword, and A_DLY and B_DLY are tied to one as the
// datasheet requires.
module mcdp_sram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  // functional ports
  input  logic             wr_en,
  input  logic [7:0]       wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_en,
  input  logic [7:0]       rd_addr,
  output logic [WIDTH-1:0] rd_data,

  // BIST ports
  input  logic             bist_en,
  input  logic             bist_wr_en,
  input  logic [7:0]       bist_wr_addr,
  input  logic [WIDTH-1:0] bist_wr_data,
  input  logic             bist_rd_en,
  input  logic [7:0]       bist_rd_addr
);

  logic a_men;
  logic b_men;
  logic a_bist_men;
  logic b_bist_men;

  assign a_men = wr_en & ~bist_en;
  assign b_men = rd_en & ~bist_en;
  assign a_bist_men = bist_wr_en & bist_en;
  assign b_bist_men = bist_rd_en & bist_en;

  // enable rules
  logic bist_en_last;
  logic access_last;
  logic access;

  assign access = wr_en | rd_en | bist_wr_en | bist_rd_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
      access_last <= 1'b0;
    end else begin
      bist_en_last <= bist_en;
      access_last <= access;
    end
  end

  // checks, from the first reset on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!(bist_en != bist_en_last && (access || access_last)));
      assert (!(bist_en && (wr_en || rd_en)));
      assert (!(!bist_en && (bist_wr_en || bist_rd_en)));
    end
  end

  if (WIDTH == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(a_men),
      .A_WEN(a_men),
      .A_REN(1'b0),
      .A_ADDR(wr_addr),
      .A_DIN(wr_data),
      .A_DLY(1'b1),
      .A_DOUT(),
      .A_BM({WIDTH{1'b1}}),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_en),
      .A_BIST_MEN(a_bist_men),
      .A_BIST_WEN(a_bist_men),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(bist_wr_addr),
      .A_BIST_DIN(bist_wr_data),
      .A_BIST_BM({WIDTH{1'b1}}),
      .B_CLK(clk),
      .B_MEN(b_men),
      .B_WEN(1'b0),
      .B_REN(b_men),
      .B_ADDR(rd_addr),
      .B_DIN({WIDTH{1'b0}}),
      .B_DLY(1'b1),
      .B_DOUT(rd_data),
      .B_BM({WIDTH{1'b1}}),
      .B_BIST_CLK(clk),
      .B_BIST_EN(bist_en),
      .B_BIST_MEN(b_bist_men),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(b_bist_men),
      .B_BIST_ADDR(bist_rd_addr),
      .B_BIST_DIN({WIDTH{1'b0}}),
      .B_BIST_BM({WIDTH{1'b1}})
    );
  end else begin : g_256x16
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(a_men),
      .A_WEN(a_men),
      .A_REN(1'b0),
      .A_ADDR(wr_addr),
      .A_DIN(wr_data),
      .A_DLY(1'b1),
      .A_DOUT(),
      .A_BM({WIDTH{1'b1}}),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_en),
      .A_BIST_MEN(a_bist_men),
      .A_BIST_WEN(a_bist_men),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(bist_wr_addr),
      .A_BIST_DIN(bist_wr_data),
      .A_BIST_BM({WIDTH{1'b1}}),
      .B_CLK(clk),
      .B_MEN(b_men),
      .B_WEN(1'b0),
      .B_REN(b_men),
      .B_ADDR(rd_addr),
      .B_DIN({WIDTH{1'b0}}),
      .B_DLY(1'b1),
      .B_DOUT(rd_data),
      .B_BM({WIDTH{1'b1}}),
      .B_BIST_CLK(clk),
      .B_BIST_EN(bist_en),
      .B_BIST_MEN(b_bist_men),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(b_bist_men),
      .B_BIST_ADDR(bist_rd_addr),
      .B_BIST_DIN({WIDTH{1'b0}}),
      .B_BIST_BM({WIDTH{1'b1}})
    );
  end

endmodule
