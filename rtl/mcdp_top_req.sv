// Request port of one channel: read beats and write beats take turns
module mcdp_top_req (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // read beat, and a read beat waiting for this channel
  input  logic        read_coming,
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [21:0] read_burst,

  // write beat, held by the width converter until taken
  input  logic        write_valid,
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

  // Reads and writes alternate when both wait, so neither stream starves.
  // req_ready comes over the corridor from a partition register, so it only
  // selects the load of the output register and the pop of its source.
  logic        out_free;
  logic        pick_write;
  logic        out_load;
  logic        write_turn;
  logic        out_clk;

  assign out_free = !req_valid || req_ready;
  assign pick_write = write_valid && (!hold_valid || write_turn);
  assign out_load = out_free && (hold_valid || write_valid);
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
      write_turn <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !(out_load && !pick_write));
      req_valid <= out_load || (req_valid && !req_ready);
      if (out_load && hold_valid && write_valid) begin
        write_turn <= !pick_write;
      end
    end
  end

endmodule
