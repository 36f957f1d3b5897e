// Read width converter of one channel: four lane words in, one beat out.
// Each word from the partition goes straight into its lane register in one
// of two beat slots, and a slot is offered to the read ordering as soon as
// its word 3 is in. rd_ready is a register and promises room for the word
// of the next cycle.
module mcdp_width_rd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // words from the partition
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [38:0]  rd_word,
  input  logic         rd_uncorr,

  // oldest complete beat
  output logic         beat_valid,
  input  logic         beat_pop,
  output logic [155:0] beat_words,
  output logic [3:0]   beat_uncorr,
  output logic         beat_ahead
);

  logic [1:0]  full;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  lane;
  logic        take;

  logic [38:0] words [2][4];
  logic        uncorr [2][4];

  assign take = rd_valid && rd_ready;

  // lane registers
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic        lane_clk;
      logic [38:0] word;
      logic        word_uncorr;

      mcdp_clock_gate u_gate (
        .clk(clk),
        .enable(take && (write_slot == 1'(s)) && (lane == 2'(k))),
        .test_enable(test_mode),
        .gated_clk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        word <= rd_word;
        word_uncorr <= rd_uncorr;
      end

      assign words[s][k] = word;
      assign uncorr[s][k] = word_uncorr;
    end
  end

  // beat out
  assign beat_valid = full[read_slot];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_words[39*k +: 39] = words[read_slot][k];
      beat_uncorr[k] = uncorr[read_slot][k];
    end
  end

  // slot state
  logic [1:0]  full_next;
  logic        write_slot_next;
  logic        read_slot_next;

  always_comb begin
    full_next = full;
    write_slot_next = write_slot;
    read_slot_next = read_slot;
    if (beat_pop) begin
      full_next[read_slot] = 1'b0;
      read_slot_next = !read_slot;
    end
    if (take && (lane == 2'd3)) begin
      full_next[write_slot] = 1'b1;
      write_slot_next = !write_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      lane <= 2'd0;
      rd_ready <= 1'b0;
    end else begin
      full <= full_next;
      write_slot <= write_slot_next;
      read_slot <= read_slot_next;
      if (take) begin
        lane <= lane + 2'd1;
      end
      rd_ready <= !full_next[write_slot_next];
    end
  end

  // the next cycle's beat_valid, registered again at the read ordering
  assign beat_ahead = full_next[read_slot_next];

endmodule
