// Write responses in AW order. Each accepted burst takes a slot of a ring
// table, and each beat sent to a channel leaves the burst's tag in that
// channel's tag queue, popped by the channel's wrsp pulse in the same order.
// The oldest burst is complete once all its beats have passed the fold stage
// and no tag queue still holds it at its head.
module mcdp_bresp #(
  parameter int TAG_BITS = 5,
  parameter int QUEUE_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_next_n,
  input  logic                test_mode,

  // new burst, and a burst waiting in front of the table
  input  logic                alloc_waiting,
  input  logic                alloc_valid,
  output logic                alloc_ready,
  input  logic [3:0]          alloc_id,
  output logic [TAG_BITS-1:0] alloc_tag,

  // outcome of every beat
  input  logic                done_valid,
  input  logic [TAG_BITS-1:0] done_tag,
  input  logic                done_last,
  input  logic                done_fault,
  input  logic                done_sent,
  input  logic [1:0]          done_channel,
  input  logic [3:0]          beat_ahead,
  output logic [3:0]          queue_ready,

  // write status from the partitions
  input  logic [3:0]          wrsp_valid,
  input  logic [3:0]          wrsp_uncorr,

  // AXI4 write response
  output logic [3:0]          axi_bid,
  output logic [1:0]          axi_bresp,
  output logic                axi_bvalid,
  input  logic                axi_bready
);

  localparam int BURSTS = 1 << TAG_BITS;
  localparam int ENTRIES = 1 << QUEUE_BITS;

  // The whole unit runs on a gate that is open while a burst is in the
  // table, waiting in front of it, or waiting for BREADY. A beat, its tag
  // and its write status all belong to a burst still in the table, because
  // the burst completes only once every queue has popped its tags.
  // alloc_valid waits on the burst generator's ready, which depends on the
  // channel readies, so the gate opens on alloc_waiting instead. The gate
  // is also open while rst_n or its next state is low, so that BVALID's
  // synchronous clear lands whatever value BVALID powers up with.
  logic [TAG_BITS:0]   head;
  logic [TAG_BITS:0]   tail;
  logic                table_clk;

  mcdp_clock_gate u_table_gate (
    .clk(clk),
    .enable(alloc_waiting || (head != tail) || axi_bvalid || !rst_n || !rst_next_n),
    .test_enable(test_mode),
    .gated_clk(table_clk)
  );

  // write status, registered at the top
  logic [3:0]          status_valid;
  logic [3:0]          status_uncorr;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 4'b0000;
      status_uncorr <= 4'b0000;
    end else begin
      status_valid <= wrsp_valid;
      status_uncorr <= wrsp_uncorr & wrsp_valid;
    end
  end

  // Channel of the beat in the fold stage, one-hot, registered beside the
  // tag queues. beat_ahead is set only for a beat of a burst in the table,
  // so the table clock runs whenever it is set and the copy stays exact.
  logic [3:0]          push_coming;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_coming <= 4'b0000;
    end else begin
      push_coming <= beat_ahead;
    end
  end

  // Tag queue per channel. The entry gates open on push_coming, and the
  // entry at the write pointer is free while queue_ready is high.
  logic [TAG_BITS-1:0] queue_head [4];
  logic [3:0]          queue_empty;

  for (genvar c = 0; c < 4; c++) begin : g_queue
    logic [TAG_BITS-1:0] tags [ENTRIES];
    logic [QUEUE_BITS:0] write_pointer;
    logic [QUEUE_BITS:0] read_pointer;
    logic [QUEUE_BITS:0] count_next;
    logic                push;
    logic                pop;

    assign push = done_valid && done_sent && push_coming[c];
    assign pop = status_valid[c];
    assign queue_head[c] = tags[read_pointer[QUEUE_BITS-1:0]];
    assign queue_empty[c] = write_pointer == read_pointer;
    assign count_next = write_pointer - read_pointer + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(pop);

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                entry_clk;
      logic [TAG_BITS-1:0] tag;

      mcdp_clock_gate u_gate (
        .clk(table_clk),
        .enable(push_coming[c] && queue_ready[c] && (write_pointer[QUEUE_BITS-1:0] == QUEUE_BITS'(e))),
        .test_enable(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tag <= done_tag;
      end

      assign tags[e] = tag;
    end

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_ready[c] <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        queue_ready[c] <= count_next != (QUEUE_BITS + 1)'(ENTRIES);
      end
    end
  end

  // burst table
  logic [3:0]          ids [BURSTS];
  logic [BURSTS-1:0]   error;
  logic [BURSTS-1:0]   finished;
  logic                alloc;

  assign alloc_ready = (tail - head) != (TAG_BITS + 1)'(BURSTS);
  assign alloc_tag = tail[TAG_BITS-1:0];
  assign alloc = alloc_valid && alloc_ready;

  // An ID slot's gate opens on a waiting burst. The slot at the tail is
  // free while alloc_ready is high, so a load without an allocation is
  // never read.
  for (genvar b = 0; b < BURSTS; b++) begin : g_burst
    logic       id_clk;
    logic [3:0] id;

    mcdp_clock_gate u_gate (
      .clk(table_clk),
      .enable(alloc_waiting && alloc_ready && (alloc_tag == TAG_BITS'(b))),
      .test_enable(test_mode),
      .gated_clk(id_clk)
    );

    always_ff @(posedge id_clk) begin
      id <= alloc_id;
    end

    assign ids[b] = id;
  end

  // error and finished flags
  logic [BURSTS-1:0]   error_next;
  logic [BURSTS-1:0]   finished_next;

  always_comb begin
    error_next = error;
    finished_next = finished;
    for (int b = 0; b < BURSTS; b++) begin
      if (alloc && (alloc_tag == TAG_BITS'(b))) begin
        error_next[b] = 1'b0;
        finished_next[b] = 1'b0;
      end
      if (done_valid && (done_tag == TAG_BITS'(b))) begin
        if (done_fault) begin
          error_next[b] = 1'b1;
        end
        if (done_last) begin
          finished_next[b] = 1'b1;
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (status_uncorr[c] && (queue_head[c] == TAG_BITS'(b))) begin
          error_next[b] = 1'b1;
        end
      end
    end
  end

  // completion of the oldest burst
  logic [TAG_BITS-1:0] head_tag;
  logic [3:0]          clear;
  logic                complete;
  logic                respond;

  assign head_tag = head[TAG_BITS-1:0];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      clear[c] = queue_empty[c] || (queue_head[c] != head_tag);
    end
  end

  assign complete = (head != tail) && finished[head_tag] && (&clear);
  assign respond = complete && (!axi_bvalid || axi_bready);

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      error <= '0;
      finished <= '0;
    end else begin
      if (alloc) begin
        tail <= tail + 1'b1;
      end
      if (respond) begin
        head <= head + 1'b1;
      end
      error <= error_next;
      finished <= finished_next;
    end
  end

  // BVALID clears on the edge after which rst_n is low, never between
  // edges. The table's gate is open while it is set and while the clear
  // condition holds.
  always_ff @(posedge table_clk) begin
    if (!rst_n || !rst_next_n) begin
      axi_bvalid <= 1'b0;
    end else begin
      axi_bvalid <= respond || (axi_bvalid && !axi_bready);
    end
  end

  // response register, open while a burst is in the table
  logic                response_clk;

  mcdp_clock_gate u_response_gate (
    .clk(table_clk),
    .enable(head != tail),
    .test_enable(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (respond) begin
      axi_bid <= ids[head_tag];
      axi_bresp <= error[head_tag] ? 2'b10 : 2'b00;
    end
  end

  // checks, from the first reset on, as in the read ordering
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!done_valid || (push_coming == (4'b0001 << done_channel)));
    end
  end

endmodule
