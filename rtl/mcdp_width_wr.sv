// Write width converter of one channel: one beat in, its request and four
// lane words out. Two beat slots are used as a ring. The request and the
// words of a slot leave on their own streams, and the slot is free again
// once both have gone.
module mcdp_width_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // beat from the fold stage, and a beat waiting there for this channel
  input  logic         in_coming,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [155:0] in_words,
  input  logic [15:0]  in_strb,
  input  logic         in_partial,
  input  logic [21:0]  in_burst,

  // request of the oldest slot not yet requested
  output logic         req_valid,
  input  logic         req_take,
  output logic         req_partial,
  output logic [21:0]  req_burst,

  // words to the partition
  output logic         wd_valid,
  input  logic         wd_ready,
  output logic [38:0]  wd_word,
  output logic [3:0]   wd_strb,

  // a slot or word still held
  output logic         busy
);

  logic [1:0]   used;
  logic [1:0]   requested;
  logic [1:0]   drained;
  logic         write_slot;
  logic         request_slot;
  logic         data_slot;
  logic [1:0]   lane;

  logic [155:0] words [2];
  logic [15:0]  strb [2];
  logic         partial [2];
  logic [21:0]  burst [2];

  // Slot loads. in_valid comes through the fault check and across the
  // corridor, so a slot's gate opens on in_coming instead. A free slot's
  // contents are never read, so a load without a beat is harmless.
  logic         in_take;
  logic [1:0]   slot_clk;

  assign in_take = in_valid && in_ready;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [155:0] slot_words;
    logic [15:0]  slot_strb;
    logic         slot_partial;
    logic [21:0]  slot_burst;

    mcdp_clock_gate u_gate (
      .clk(clk),
      .enable(in_coming && in_ready && (write_slot == 1'(s))),
      .test_enable(test_mode),
      .gated_clk(slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      slot_words <= in_words;
      slot_strb <= in_strb;
      slot_partial <= in_partial;
      slot_burst <= in_burst;
    end

    assign words[s] = slot_words;
    assign strb[s] = slot_strb;
    assign partial[s] = slot_partial;
    assign burst[s] = slot_burst;
  end

  // request stream
  assign req_valid = used[request_slot] && !requested[request_slot];
  assign req_partial = partial[request_slot];
  assign req_burst = burst[request_slot];

  // word stream, wd_ready used as in the request port
  logic         word_pending;
  logic         word_load;
  logic         word_clk;

  assign word_pending = used[data_slot] && !drained[data_slot];
  assign word_load = word_pending && (!wd_valid || wd_ready);

  mcdp_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    wd_word <= words[data_slot][39*lane +: 39];
    wd_strb <= strb[data_slot][4*lane +: 4];
  end

  // Every state change needs a used slot, a held word or a beat taken in.
  assign busy = (|used) || wd_valid;

  // slot state
  logic [1:0]   used_next;
  logic [1:0]   requested_next;
  logic [1:0]   drained_next;

  always_comb begin
    used_next = used;
    requested_next = requested;
    drained_next = drained;
    if (in_take) begin
      used_next[write_slot] = 1'b1;
    end
    if (req_take) begin
      requested_next[request_slot] = 1'b1;
    end
    if (word_load && (lane == 2'd3)) begin
      drained_next[data_slot] = 1'b1;
    end
    for (int s = 0; s < 2; s++) begin
      if (requested_next[s] && drained_next[s]) begin
        used_next[s] = 1'b0;
        requested_next[s] = 1'b0;
        drained_next[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 2'b00;
      requested <= 2'b00;
      drained <= 2'b00;
      write_slot <= 1'b0;
      request_slot <= 1'b0;
      data_slot <= 1'b0;
      lane <= 2'd0;
      wd_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      used <= used_next;
      requested <= requested_next;
      drained <= drained_next;
      if (in_take) begin
        write_slot <= !write_slot;
      end
      if (req_take) begin
        request_slot <= !request_slot;
      end
      if (word_load) begin
        lane <= lane + 2'd1;
        if (lane == 2'd3) begin
          data_slot <= !data_slot;
        end
      end
      wd_valid <= word_load || (wd_valid && !wd_ready);
      in_ready <= !used_next[in_take ? !write_slot : write_slot];
    end
  end

endmodule
