// AXI4 master with the expected response of every request, checked in order
module mcdp_axi_master
  import mcdp_ref_pkg::*;
  import mcdp_tb_pkg::*;
(
  input  logic         clk,

  output logic [3:0]   awid,
  output logic [27:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awvalid,
  input  logic         awready,

  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic [27:0]  wuser,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,

  input  logic [3:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,

  output logic [3:0]   arid,
  output logic [27:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arvalid,
  input  logic         arready,

  input  logic [3:0]   rid,
  input  logic [127:0] rdata,
  input  logic [27:0]  ruser,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);

  typedef struct {
    logic [3:0] id;
    logic [27:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
  } request_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strb;
    logic [27:0] user;
    logic last;
    int index;
  } write_beat_t;

  typedef struct {
    request_t request;
    logic [1:0] resp;
    int index;
    longint issued;
    longint accepted;
  } write_expect_t;

  typedef struct {
    logic [3:0] id;
    logic [27:0] addr;
    logic last;
    read_expect_t beat;
    int index;
    longint issued;
  } read_beat_expect_t;

  request_t aw_queue [$];
  write_beat_t w_queue [$];
  request_t ar_queue [$];
  write_expect_t b_expect [$];
  read_beat_expect_t r_expect [$];

  // counts of requests enqueued, accepted and answered
  int aw_issued = 0;
  int aw_accepted = 0;
  int b_done = 0;
  int ar_issued = 0;
  int ar_accepted = 0;
  int r_beats = 0;
  int w_beats = 0;

  // requests outstanding per 16-byte block, so that the bench never reads a
  // block while a write to it has no B yet, nor writes one under a read
  int block_writes [logic [23:0]];
  int block_reads [logic [23:0]];

  // words written since the last settle point, forgotten on a core reset
  logic [25:0] recent_words [$];

  // bench controls
  bit aw_enable = 1'b1;
  bit w_hold = 1'b0;
  bit w_retract = 1'b0;
  bit ar_enable = 1'b1;
  int bready_hold = 0;
  int rready_hold = 0;
  int ready_seed = 1;
  bit check_enable = 1'b1;
  bit armed = 1'b0;
  bit verbose = 1'b0;
  longint last_progress = 0;
  longint last_b_cycle = 0;
  longint last_write_latency = 0;

  // cycles in which a valid request waited for its ready
  int aw_stalls = 0;
  int ar_stalls = 0;

  // last beat of each read, for runs that accept either of two outcomes
  logic [127:0] captured_data [int];
  logic [27:0] captured_user [int];
  logic [1:0] captured_resp [int];

  initial begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    wdata = '0;
    wstrb = '0;
    wuser = '0;
    wlast = 1'b0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
  end

  // block bookkeeping
  function automatic void count_blocks(input request_t request, input bit write, input int step);
    logic [23:0] key;
    for (int beat = 0; beat <= int'(request.len); beat++) begin
      key = beat_addr(request.addr, request.len, request.size, request.burst, beat) >> 4;
      if (write) begin
        if (!block_writes.exists(key)) begin
          block_writes[key] = 0;
        end
        block_writes[key] += step;
        if (block_writes[key] == 0) begin
          block_writes.delete(key);
        end
      end else begin
        if (!block_reads.exists(key)) begin
          block_reads[key] = 0;
        end
        block_reads[key] += step;
        if (block_reads[key] == 0) begin
          block_reads.delete(key);
        end
      end
    end
  endfunction

  function automatic bit block_busy(input logic [27:0] addr, input bit for_write);
    logic [23:0] key;
    key = addr >> 4;
    if (for_write) begin
      return block_reads.exists(key);
    end
    return block_writes.exists(key);
  endfunction

  function automatic bit request_busy(input request_t request, input bit for_write);
    for (int beat = 0; beat <= int'(request.len); beat++) begin
      if (block_busy(beat_addr(request.addr, request.len, request.size, request.burst, beat), for_write)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The stall watchdog counts from the last handshake, or from the request
  // that ended a quiet spell.
  function automatic void restart_stall_count();
    if (quiet()) begin
      last_progress = cycle;
    end
  endfunction

  // Enqueues a write burst. aw_addr is the address put on AW; the checks in
  // user were computed by the caller, so a bad AW address shows in the fold.
  function automatic int write(
    input logic [3:0] id,
    input logic [27:0] aw_addr,
    input logic [7:0] len,
    input logic [2:0] size,
    input logic [1:0] burst,
    input logic [127:0] data [$],
    input logic [15:0] strb [$],
    input logic [27:0] user [$]
  );
    request_t request;
    write_expect_t expect_item;
    write_beat_t beat_item;
    logic [27:0] addr;
    logic [1:0] resp;
    request = '{id: id, addr: aw_addr, len: len, size: size, burst: burst};
    resp = RESP_OKAY;
    restart_stall_count();
    for (int beat = 0; beat <= int'(len); beat++) begin
      addr = beat_addr(aw_addr, len, size, burst, beat);
      resp |= write_beat(addr, data[beat], strb[beat], user[beat], expected_events);
      for (int k = 0; k < 4; k++) begin
        if (|strb[beat][4 * k +: 4]) begin
          recent_words.push_back(word_addr_of(addr, k));
        end
      end
      beat_item = '{data: data[beat], strb: strb[beat], user: user[beat], last: beat == int'(len), index: aw_issued};
      w_queue.push_back(beat_item);
    end
    if (verbose) begin
      $display("[%0d] write %0d: id %0d addr %07h len %0d size %0d burst %0d, strobes %h, BRESP %0d",
               cycle, aw_issued, id, aw_addr, len, size, burst, strb[0], resp);
    end
    expect_item = '{request: request, resp: resp, index: aw_issued, issued: cycle, accepted: -1};
    b_expect.push_back(expect_item);
    aw_queue.push_back(request);
    count_blocks(request, 1'b1, 1);
    aw_issued++;
    return aw_issued - 1;
  endfunction

  // Enqueues a read burst, with each beat's expectation taken from the model now.
  function automatic int read(
    input logic [3:0] id,
    input logic [27:0] ar_addr,
    input logic [7:0] len,
    input logic [2:0] size,
    input logic [1:0] burst
  );
    request_t request;
    read_beat_expect_t expect_item;
    logic [27:0] addr;
    request = '{id: id, addr: ar_addr, len: len, size: size, burst: burst};
    restart_stall_count();
    for (int beat = 0; beat <= int'(len); beat++) begin
      addr = beat_addr(ar_addr, len, size, burst, beat);
      expect_item.id = id;
      expect_item.addr = addr;
      expect_item.last = beat == int'(len);
      expect_item.beat = read_beat(addr, expected_events);
      expect_item.index = ar_issued;
      expect_item.issued = cycle;
      r_expect.push_back(expect_item);
    end
    if (verbose) begin
      $display("[%0d] read %0d: id %0d addr %07h len %0d size %0d burst %0d", cycle, ar_issued, id, ar_addr, len, size, burst);
    end
    ar_queue.push_back(request);
    count_blocks(request, 1'b0, 1);
    ar_issued++;
    return ar_issued - 1;
  endfunction

  function automatic int outstanding();
    return b_expect.size() + r_expect.size();
  endfunction

  function automatic bit quiet();
    return outstanding() == 0 && aw_queue.size() == 0 && ar_queue.size() == 0 && w_queue.size() == 0;
  endfunction

  function automatic void settle();
    recent_words.delete();
  endfunction

  // A core reset drops every accepted request without a response. Writes
  // already answered may also be lost with the write queue, so every word
  // written since the last settle point is forgotten by the model.
  function automatic void drop_accepted();
    write_beat_t kept_beats [$];
    while (b_expect.size() != 0 && b_expect[0].index < aw_accepted) begin
      count_blocks(b_expect[0].request, 1'b1, -1);
      void'(b_expect.pop_front());
    end
    b_done = aw_accepted;
    foreach (w_queue[i]) begin
      if (w_queue[i].index >= aw_accepted) begin
        kept_beats.push_back(w_queue[i]);
      end
    end
    w_queue = kept_beats;

    // the beat on the bus may belong to a dropped burst; the slave is in
    // reset, so it is taken back and presented again from the queue
    w_retract = 1'b1;
    while (r_expect.size() != 0 && r_expect[0].index < ar_accepted) begin
      void'(r_expect.pop_front());
    end
    block_reads.delete();
    foreach (r_expect[i]) begin
      if (!block_reads.exists(r_expect[i].addr >> 4)) begin
        block_reads[r_expect[i].addr >> 4] = 0;
      end
      block_reads[r_expect[i].addr >> 4] += 1;
    end
    foreach (recent_words[i]) begin
      word_forget(recent_words[i]);
    end
    recent_words.delete();
  endfunction

  // ready patterns: hold N cycles in every 8 when asked
  function automatic bit ready_pattern(input int hold);
    if (hold == 0) begin
      return 1'b1;
    end
    return (($urandom(ready_seed + int'(cycle)) % 8) >= hold);
  endfunction

  // channel driver
  always @(posedge clk) begin
    aw_stalls += int'(awvalid && !awready);
    ar_stalls += int'(arvalid && !arready);

    // write address
    if (awvalid && awready) begin
      void'(aw_queue.pop_front());
      foreach (b_expect[i]) begin
        if (b_expect[i].index == aw_accepted) begin
          b_expect[i].accepted = cycle;
        end
      end
      aw_accepted++;
      last_progress = cycle;
    end
    if (!awvalid || awready) begin
      awvalid <= aw_enable && aw_queue.size() != 0;
      if (aw_queue.size() != 0) begin
        awid <= aw_queue[0].id;
        awaddr <= aw_queue[0].addr;
        awlen <= aw_queue[0].len;
        awsize <= aw_queue[0].size;
        awburst <= aw_queue[0].burst;
      end
    end

    // write data, never ahead of its address
    if (wvalid && wready) begin
      void'(w_queue.pop_front());
      w_beats++;
      last_progress = cycle;
    end
    if (w_retract) begin
      wvalid <= 1'b0;
      w_retract = 1'b0;
    end else if (!wvalid || wready) begin
      wvalid <= !w_hold && w_queue.size() != 0 && w_queue[0].index < aw_accepted;
      if (w_queue.size() != 0) begin
        wdata <= w_queue[0].data;
        wstrb <= w_queue[0].strb;
        wuser <= w_queue[0].user;
        wlast <= w_queue[0].last;
      end
    end

    // write response
    if (bvalid && bready && armed) begin
      last_progress = cycle;
      if (b_expect.size() == 0) begin
        fail($sformatf("B with BID %0d and no write outstanding", bid));
      end else begin
        if (check_enable && (bid != b_expect[0].request.id || bresp != b_expect[0].resp)) begin
          fail($sformatf("B of write %0d to %07h: BID %0d BRESP %0d, expected BID %0d BRESP %0d",
                         b_expect[0].index, b_expect[0].request.addr, bid, bresp,
                         b_expect[0].request.id, b_expect[0].resp));
        end
        if (b_expect[0].index >= aw_accepted) begin
          fail($sformatf("B of write %0d before its AW was accepted", b_expect[0].index));
        end
        last_write_latency = cycle - b_expect[0].issued;
        count_blocks(b_expect[0].request, 1'b1, -1);
        void'(b_expect.pop_front());
        b_done++;
        last_b_cycle = cycle;
      end
    end
    bready <= ready_pattern(bready_hold);

    // read address
    if (arvalid && arready) begin
      void'(ar_queue.pop_front());
      ar_accepted++;
      last_progress = cycle;
    end
    if (!arvalid || arready) begin
      arvalid <= ar_enable && ar_queue.size() != 0;
      if (ar_queue.size() != 0) begin
        arid <= ar_queue[0].id;
        araddr <= ar_queue[0].addr;
        arlen <= ar_queue[0].len;
        arsize <= ar_queue[0].size;
        arburst <= ar_queue[0].burst;
      end
    end

    // read data
    if (rvalid && rready && armed) begin
      string mismatch;
      last_progress = cycle;
      if (r_expect.size() == 0) begin
        fail($sformatf("R beat with RID %0d and no read outstanding", rid));
      end else begin
        if (r_expect[0].index >= ar_accepted) begin
          fail($sformatf("R beat of read %0d before its AR was accepted", r_expect[0].index));
        end
        if (check_enable) begin
          if (rid != r_expect[0].id || rlast != r_expect[0].last) begin
            fail($sformatf("R beat of read %0d at %07h: RID %0d RLAST %0d, expected %0d %0d",
                           r_expect[0].index, r_expect[0].addr, rid, rlast, r_expect[0].id, r_expect[0].last));
          end
          mismatch = read_compare(r_expect[0].beat, r_expect[0].addr, rdata, ruser, rresp);
          if (mismatch != "") begin
            fail($sformatf("R beat of read %0d: %s", r_expect[0].index, mismatch));
          end
        end
        if (block_reads.exists(r_expect[0].addr >> 4)) begin
          block_reads[r_expect[0].addr >> 4] -= 1;
          if (block_reads[r_expect[0].addr >> 4] <= 0) begin
            block_reads.delete(r_expect[0].addr >> 4);
          end
        end
        captured_data[r_expect[0].index] = rdata;
        captured_user[r_expect[0].index] = ruser;
        captured_resp[r_expect[0].index] = rresp;
        void'(r_expect.pop_front());
        r_beats++;
      end
    end
    rready <= ready_pattern(rready_hold);
  end

endmodule
