// One copy of the core's shadow settings, placed beside the partition that
// reads it. Every copy loads on the edges on which the bridge's enable opens
// its gate (the reload, an apply and reset), from the register file as it
// stands, so the copies agree with each other on every edge.
module mcdp_settings
  import mcdp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,
  input  logic [64:0] next,
  output logic [64:0] value
);

  localparam logic [64:0] RESET = {1'b0, DEFAULT_TRCD, DEFAULT_TRP, DEFAULT_TRAS, DEFAULT_TRC, DEFAULT_TRRD,
                                   DEFAULT_TWR, DEFAULT_TWTR, DEFAULT_TRFC, DEFAULT_TMRD, DEFAULT_WRLAT,
                                   DEFAULT_RDLAT, DEFAULT_TREFI};

  logic gated_clk;

  mcdp_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET;
    end else begin
      value <= next;
    end
  end

endmodule
