// AXI4 write address and data intake, fold check and dispatch to the channels.
// Each W beat is paired with its beat address, and the fold stage registers
// every lane with its address term XORed out of WUSER together with the lane's
// syndrome. The next cycle decides between an address fault (not written), a
// beat without strobes (nothing to write) and a dispatch to channel A[5:4].
module mcdp_axi_write #(
  parameter int TAG_BITS = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_next_n,
  input  logic                test_mode,
  input  logic                core_ready,

  // AXI4 write address and data
  input  logic [3:0]          axi_awid,
  input  logic [27:0]         axi_awaddr,
  input  logic [7:0]          axi_awlen,
  input  logic [2:0]          axi_awsize,
  input  logic [1:0]          axi_awburst,
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [127:0]        axi_wdata,
  input  logic [15:0]         axi_wstrb,
  input  logic [27:0]         axi_wuser,
  input  logic                axi_wvalid,
  output logic                axi_wready,

  // burst slot in the response table
  output logic                alloc_waiting,
  output logic                alloc_valid,
  input  logic                alloc_ready,
  output logic [3:0]          alloc_id,
  input  logic [TAG_BITS-1:0] alloc_tag,

  // outcome of every beat
  output logic                done_valid,
  output logic [TAG_BITS-1:0] done_tag,
  output logic                done_last,
  output logic                done_fault,
  output logic                done_sent,
  output logic [1:0]          done_channel,

  // beats to the width converters
  input  logic [3:0]          chan_ready,
  output logic                beat_send,
  output logic [155:0]        beat_words,
  output logic [15:0]         beat_strb,
  output logic                beat_partial,
  output logic [21:0]         beat_burst,
  output logic [3:0]          beat_ahead,

  // address faults to the error log
  output logic                fold_err_valid,
  output logic [27:0]         fold_err_addr,
  output logic [6:0]          fold_err_syndrome
);

  import mcdp_pkg::*;

  // write address intake
  logic                aw_valid;
  logic                aw_ready;
  logic [44:0]         aw_data;

  mcdp_top_skid #(
    .WIDTH(45)
  ) u_aw_skid (
    .clk(clk),
    .rst_n(rst_n),
    .rst_next_n(rst_next_n),
    .test_mode(test_mode),
    .enable(core_ready),
    .in_valid(axi_awvalid),
    .in_ready(axi_awready),
    .in_data({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}),
    .out_valid(aw_valid),
    .out_ready(aw_ready),
    .out_data(aw_data)
  );

  // beat addresses
  logic                load_ready;
  logic                gen_valid;
  logic                gen_ready;
  logic [27:0]         gen_addr;
  logic                gen_last;
  logic [TAG_BITS-1:0] gen_tag;

  assign alloc_waiting = aw_valid;
  assign alloc_valid = aw_valid && load_ready;
  assign alloc_id = aw_data[44:41];
  assign aw_ready = alloc_ready && load_ready;

  mcdp_axi_burst #(
    .INFO_WIDTH(TAG_BITS)
  ) u_burst (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load_valid(aw_valid && alloc_ready),
    .load_ready(load_ready),
    .load_addr(aw_data[40:13]),
    .load_len(aw_data[12:5]),
    .load_size(aw_data[4:2]),
    .load_burst(aw_data[1:0]),
    .load_info(alloc_tag),
    .beat_valid(gen_valid),
    .beat_ready(gen_ready),
    .beat_addr(gen_addr),
    .beat_last(gen_last),
    .beat_info(gen_tag),
    .next_beat_valid(),
    .next_beat_addr()
  );

  // write data intake
  logic                w_valid;
  logic                w_ready;
  logic [171:0]        w_data;
  logic [127:0]        w_bytes;
  logic [15:0]         w_strb;
  logic [27:0]         w_user;

  mcdp_top_skid #(
    .WIDTH(172)
  ) u_w_skid (
    .clk(clk),
    .rst_n(rst_n),
    .rst_next_n(rst_next_n),
    .test_mode(test_mode),
    .enable(core_ready),
    .in_valid(axi_wvalid),
    .in_ready(axi_wready),
    .in_data({axi_wuser, axi_wstrb, axi_wdata}),
    .out_valid(w_valid),
    .out_ready(w_ready),
    .out_data(w_data)
  );

  assign w_bytes = w_data[127:0];
  assign w_strb = w_data[143:128];
  assign w_user = w_data[171:144];

  // pair a data beat with its address
  logic                fold_valid;
  logic                fold_ready;
  logic                fold_leave;
  logic                pair;

  assign pair = w_valid && gen_valid && fold_ready;
  assign w_ready = gen_valid && fold_ready;
  assign gen_ready = w_valid && fold_ready;

  // unfold the address term and take each lane's syndrome
  logic [27:0]         unfolded;
  logic [27:0]         syndromes;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      unfolded[7*k +: 7] = w_user[7*k +: 7] ^ secded_addr_term({gen_addr[27:4], 2'(k)});
      syndromes[7*k +: 7] = secded_data_checks(w_bytes[32*k +: 32]) ^ unfolded[7*k +: 7];
    end
  end

  // fold stage: codeword and syndrome of each lane
  logic [127:0]        fold_bytes;
  logic [27:0]         fold_checks;
  logic [27:0]         fold_syndromes;
  logic [15:0]         fold_strb;
  logic [27:4]         fold_addr;
  logic [TAG_BITS-1:0] fold_tag;
  logic                fold_last;
  logic                fold_clk;

  mcdp_clock_gate u_fold_gate (
    .clk(clk),
    .enable(pair),
    .test_enable(test_mode),
    .gated_clk(fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_bytes <= w_bytes;
    fold_checks <= unfolded;
    fold_syndromes <= syndromes;
    fold_strb <= w_strb;
    fold_addr <= gen_addr[27:4];
    fold_tag <= gen_tag;
    fold_last <= gen_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= pair || (fold_valid && !fold_leave);
    end
  end

  // A beat waits for room at its channel even when it will not be sent, to
  // keep the fault logic out of the stall path.
  logic [1:0]          channel;

  assign channel = fold_addr[5:4];
  assign fold_leave = fold_valid && chan_ready[channel];
  assign fold_ready = !fold_valid || fold_leave;

  // address fault: every strobed lane shows one nonzero even syndrome
  logic [3:0]          strobed;
  logic [6:0]          first_syndrome;
  logic [3:0]          same;
  logic                fault;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      strobed[k] = |fold_strb[4*k +: 4];
    end
  end

  always_comb begin
    first_syndrome = fold_syndromes[27:21];
    for (int k = 2; k >= 0; k--) begin
      if (strobed[k]) begin
        first_syndrome = fold_syndromes[7*k +: 7];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      same[k] = !strobed[k] || (fold_syndromes[7*k +: 7] == first_syndrome);
    end
  end

  assign fault = (|strobed) && (&same) && (first_syndrome != 7'd0) && !(^first_syndrome);

  // dispatch
  logic                send;

  assign send = fold_leave && !fault && (|strobed);
  assign beat_send = send;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_words[39*k +: 39] = {fold_checks[7*k +: 7], fold_bytes[32*k +: 32]};
    end
  end

  assign beat_strb = fold_strb;
  assign beat_partial = !(&fold_strb);
  assign beat_burst = fold_addr[27:6];

  // Channel of the beat in the fold stage next cycle, one-hot. Each port and
  // the response unit keep a registered copy beside their gates and take
  // the beat's channel from it.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beat_ahead[c] = pair ? (gen_addr[5:4] == 2'(c)) : (fold_valid && !fold_leave && (channel == 2'(c)));
    end
  end

  assign done_valid = fold_leave;
  assign done_tag = fold_tag;
  assign done_last = fold_last;
  assign done_fault = fault;
  assign done_sent = send;
  assign done_channel = channel;

  // error log report
  logic                report;
  logic                report_clk;

  assign report = fold_leave && fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_err_valid <= 1'b0;
    end else begin
      fold_err_valid <= report;
    end
  end

  mcdp_clock_gate u_report_gate (
    .clk(clk),
    .enable(report),
    .test_enable(test_mode),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    fold_err_addr <= {fold_addr[27:4], 4'b0000};
    fold_err_syndrome <= first_syndrome;
  end

endmodule
