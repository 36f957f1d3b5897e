// Request port of one channel: reads and writes in runs of a bounded length
module mcdp_top_req (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // read beat, a read beat waiting for this channel, a read beat waiting
  // for any channel, and another AR waiting at the pins
  input  logic        read_coming,
  input  logic        read_more,
  input  logic        read_stream,
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [21:0] read_burst,

  // write beat, held by the width converter until taken, and its slots busy
  input  logic        write_valid,
  input  logic        write_busy,
  output logic        write_take,
  input  logic        write_partial,
  input  logic [21:0] write_burst,

  // to the partition
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic        req_partial,
  output logic [21:0] req_addr
);

  // read holding register
  logic        hold_valid;
  logic [21:0] hold_burst;
  logic        hold_load;
  logic        hold_clk;

  assign read_ready = !hold_valid;
  assign hold_load = read_valid && read_ready;

  // read_valid waits on the order queue's ready from across the corridor,
  // so the gate opens on read_coming alone. An empty holding register may
  // load a value that nothing reads.
  mcdp_clock_gate u_hold_gate (
    .clk(clk),
    .enable(read_coming && read_ready),
    .test_enable(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_burst <= read_burst;
  end

  // Each direction keeps the port while its stream goes on, so that the
  // channel gets reads and writes in runs and turns its bus round once a
  // run, not at every request. A stream goes on while its next request is
  // on the way (a write's words still in the width converter, a read beat
  // in the burst generator for any channel), and the other side then waits
  // up to WAIT_LIMIT cycles for it. Eight cycles keep the last writes of a
  // write phase in their run when the W beats slow down behind a refresh.
  // Once WRITE_PASSES writes or READ_PASSES reads have gone past a waiting
  // request of the other side, the port turns, so a long stream cannot hold
  // the other side. Reads get the shorter bound because a partial write
  // behind them waits again in the partition, for its merge read and behind
  // the formatter's queue. While no other AR waits at the pins, TAIL_PASSES
  // reads may go first, so that the last bursts of a read stream, held in
  // the skid and the generator, reach the channel in the stream's run and
  // not among the merge reads and writes that follow. A master that leaves
  // AR idle during one long burst gets that bound for the whole burst.
  // req_ready comes over the corridor from a partition register, so it only
  // selects the load of the output register and the pop of its source.
  localparam int WRITE_PASSES = 16;
  localparam int READ_PASSES = 4;
  localparam int TAIL_PASSES = 16;
  localparam int WAIT_LIMIT = 8;

  logic        out_free;
  logic        run_write;
  logic [4:0]  passed;
  logic [3:0]  waited;
  logic        run_valid;
  logic        run_coming;
  logic        other_valid;
  logic        keep_run;
  logic        send_run;
  logic        wait_run;
  logic        send_other;
  logic        pick_write;
  logic        send_read;
  logic        out_load;
  logic        out_clk;

  assign out_free = !req_valid || req_ready;
  assign run_valid = run_write ? write_valid : hold_valid;
  assign run_coming = run_write ? write_busy : (read_coming || read_more);
  assign other_valid = run_write ? hold_valid : write_valid;
  assign keep_run = (passed < 5'(run_write ? WRITE_PASSES : (read_stream ? READ_PASSES : TAIL_PASSES)));
  assign send_run = run_valid && (!other_valid || keep_run);
  assign wait_run = !run_valid && run_coming && other_valid && keep_run && (waited != 4'(WAIT_LIMIT));
  assign send_other = other_valid && !send_run && !wait_run;
  assign pick_write = run_write ? send_run : send_other;
  assign send_read = run_write ? send_other : send_run;
  assign out_load = out_free && (send_run || send_other);
  assign write_take = out_load && pick_write;

  mcdp_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    req_write <= pick_write;
    req_partial <= pick_write && write_partial;
    req_addr <= pick_write ? write_burst : hold_burst;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      req_valid <= 1'b0;
      run_write <= 1'b0;
      passed <= 5'd0;
      waited <= 4'd0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !(out_load && send_read));
      req_valid <= out_load || (req_valid && !req_ready);
      if (out_load && send_other) begin
        run_write <= !run_write;
        passed <= 5'd0;
      end else if (out_load && other_valid) begin
        passed <= passed + 5'd1;
      end
      if (out_load) begin
        waited <= 4'd0;
      end else if (out_free && wait_run) begin
        waited <= waited + 4'd1;
      end
    end
  end

endmodule
