// AXI4 read address intake: splits each burst into beat requests
module mcdp_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,
  input  logic         test_mode,
  input  logic         core_ready,

  // AXI4 read address
  input  logic [3:0]   axi_arid,
  input  logic [27:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  // one request per beat
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [1:0]   beat_channel,
  output logic [21:0]  beat_burst,
  output logic [3:0]   beat_id,
  output logic         beat_last,
  output logic [6:0]   beat_term,
  output logic [3:0]   beat_ahead
);

  import mcdp_pkg::*;

  logic        ar_valid;
  logic        ar_ready;
  logic [44:0] ar_data;
  logic [27:0] beat_addr;
  logic        next_valid;
  logic [27:0] next_addr;

  mcdp_top_skid #(
    .WIDTH(45)
  ) u_ar_skid (
    .clk(clk),
    .rst_n(rst_n),
    .rst_next_n(rst_next_n),
    .test_mode(test_mode),
    .enable(core_ready),
    .in_valid(axi_arvalid),
    .in_ready(axi_arready),
    .in_data({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
    .out_valid(ar_valid),
    .out_ready(ar_ready),
    .out_data(ar_data)
  );

  mcdp_axi_burst #(
    .INFO_WIDTH(4)
  ) u_burst (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load_valid(ar_valid),
    .load_ready(ar_ready),
    .load_addr(ar_data[40:13]),
    .load_len(ar_data[12:5]),
    .load_size(ar_data[4:2]),
    .load_burst(ar_data[1:0]),
    .load_info(ar_data[44:41]),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_addr(beat_addr),
    .beat_last(beat_last),
    .beat_info(beat_id),
    .next_beat_valid(next_valid),
    .next_beat_addr(next_addr)
  );

  assign beat_channel = beat_addr[5:4];
  assign beat_burst = beat_addr[27:6];

  // address term of lane 0; the others differ from it by constants
  assign beat_term = secded_addr_term({beat_addr[27:4], 2'b00});

  // channel of the next cycle's beat request, one-hot
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beat_ahead[c] = next_valid && (next_addr[5:4] == 2'(c));
    end
  end

endmodule
