// Write data fetch from the write queue or a merge entry, timed to the DFI
// write latency. A write burst is committed four cycles before its WR goes
// on the bus, and its four words are fetched 1 + cfg_wrlat cycles after the
// commit. Both sources then land in the same cycle, because the merge
// entry's read (one cycle) is launched one cycle after the write queue's
// would be (two cycles), and each word reaches dfi_wrdata four cycles after
// its fetch, which is exactly cfg_wrlat cycles after the WR.
module mcdp_dfi_wdata (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_wrlat,

  // committed write bursts, in order
  input  logic        start,
  input  logic        start_merge,
  input  logic [5:0]  start_slot,
  output logic        full,
  output logic        busy,

  // write queue, two-cycle read
  output logic        wq_rd_en,
  output logic [5:0]  wq_rd_slot,
  output logic [1:0]  wq_rd_word,
  input  logic [47:0] wq_rd_data,

  // merge entries, one-cycle read
  output logic        me_rd_en,
  output logic [4:0]  me_rd_entry,
  output logic [1:0]  me_rd_word,
  input  logic [47:0] me_rd_data,

  // source released after its last word
  output logic        wq_free_en,
  output logic [5:0]  wq_free_slot,
  output logic        me_sent_en,
  output logic [4:0]  me_sent_entry,

  output logic [47:0] dfi_wrdata,
  output logic        dfi_wrdata_en
);

  localparam int DUE_BITS = 19;

  // fetch schedule, bit 0 fetches now
  logic [DUE_BITS-1:0] due;
  logic [DUE_BITS-1:0] start_mask;
  logic                fetch;

  assign start_mask = {{(DUE_BITS - 4){1'b0}}, 4'hf} << cfg_wrlat;
  assign fetch = due[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= '0;
    end else if (start) begin
      due <= (due >> 1) | start_mask;
    end else begin
      due <= due >> 1;
    end
  end

  // committed bursts waiting for their fetch
  logic       pending_merge [4];
  logic [5:0] pending_slot [4];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic [1:0] word;
  logic       fetch_last;

  assign fetch_last = fetch && (word == 2'd3);
  assign full = (count == 3'd4);

  always_ff @(posedge clk) begin
    if (start) begin
      pending_merge[tail] <= start_merge;
      pending_slot[tail] <= start_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      word <= 2'd0;
    end else begin
      if (start) begin
        tail <= tail + 2'd1;
      end
      if (fetch_last) begin
        head <= head + 2'd1;
      end
      if (start && !fetch_last) begin
        count <= count + 3'd1;
      end else if (!start && fetch_last) begin
        count <= count - 3'd1;
      end
      if (fetch) begin
        word <= word + 2'd1;
      end
    end
  end

  // write queue read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_rd_en <= 1'b0;
      wq_rd_slot <= 6'd0;
      wq_rd_word <= 2'd0;
    end else begin
      wq_rd_en <= fetch && !pending_merge[head];
      if (fetch) begin
        wq_rd_slot <= pending_slot[head];
        wq_rd_word <= word;
      end
    end
  end

  // merge entry read, one cycle later
  logic       me_wait_en;
  logic [4:0] me_wait_entry;
  logic [1:0] me_wait_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_wait_en <= 1'b0;
      me_wait_entry <= 5'd0;
      me_wait_word <= 2'd0;
      me_rd_en <= 1'b0;
      me_rd_entry <= 5'd0;
      me_rd_word <= 2'd0;
    end else begin
      me_wait_en <= fetch && pending_merge[head];
      if (fetch) begin
        me_wait_entry <= pending_slot[head][4:0];
        me_wait_word <= word;
      end
      me_rd_en <= me_wait_en;
      if (me_wait_en) begin
        me_rd_entry <= me_wait_entry;
        me_rd_word <= me_wait_word;
      end
    end
  end

  // words in flight to dfi_wrdata
  logic       flight_valid [2];
  logic       flight_merge [2];
  logic       flight_last [2];
  logic [5:0] flight_slot [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        flight_valid[i] <= 1'b0;
        flight_merge[i] <= 1'b0;
        flight_last[i] <= 1'b0;
        flight_slot[i] <= 6'd0;
      end
    end else begin
      flight_valid[0] <= wq_rd_en || me_wait_en;
      flight_merge[0] <= me_wait_en;
      flight_last[0] <= me_wait_en ? (me_wait_word == 2'd3) : (wq_rd_word == 2'd3);
      flight_slot[0] <= me_wait_en ? {1'b0, me_wait_entry} : wq_rd_slot;
      flight_valid[1] <= flight_valid[0];
      flight_merge[1] <= flight_merge[0];
      flight_last[1] <= flight_last[0];
      flight_slot[1] <= flight_slot[0];
    end
  end

  // DFI write data. The pins' registers clear synchronously, on the first
  // edge that samples rst_n low, so a reset's assertion changes them only on
  // clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_wrdata <= 48'd0;
      dfi_wrdata_en <= 1'b0;
    end else begin
      dfi_wrdata_en <= flight_valid[1];
      if (flight_valid[1]) begin
        dfi_wrdata <= flight_merge[1] ? me_rd_data : wq_rd_data;
      end
    end
  end

  // release of the source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_free_en <= 1'b0;
      wq_free_slot <= 6'd0;
      me_sent_en <= 1'b0;
      me_sent_entry <= 5'd0;
    end else begin
      wq_free_en <= flight_valid[1] && flight_last[1] && !flight_merge[1];
      me_sent_en <= flight_valid[1] && flight_last[1] && flight_merge[1];
      if (flight_valid[1] && flight_last[1]) begin
        wq_free_slot <= flight_slot[1];
        me_sent_entry <= flight_slot[1][4:0];
      end
    end
  end

  assign busy = (count != 3'd0) || (due != '0) || wq_rd_en || me_wait_en || me_rd_en
              || flight_valid[0] || flight_valid[1] || dfi_wrdata_en;

  // checks, from the first reset on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      // each burst's four fetches find it queued
      a_fetch_queued: assert (!(fetch && (count == 3'd0)));
    end
  end

endmodule
