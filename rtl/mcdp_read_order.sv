// Read ordering: R beats leave in the order their requests were made, across
// all IDs and channels. Each beat request leaves an entry (channel, ID, last,
// the address term of lane 0) in one in-order queue. The head entry waits for
// a complete beat from its channel's width converter, folds the address
// terms into the checks and loads the R register. A skid register behind it
// keeps rready off the queue and converter pop paths.
module mcdp_read_order #(
  parameter int POINTER_BITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,
  input  logic         test_mode,

  // one entry per read beat request, and a request waiting for its port
  input  logic         push_waiting,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [1:0]   push_channel,
  input  logic [3:0]   push_id,
  input  logic         push_last,
  input  logic [6:0]   push_term,

  // complete beats of the four width converters
  input  logic [3:0]   beat_valid,
  input  logic [623:0] beat_words,
  input  logic [15:0]  beat_uncorr,
  input  logic [3:0]   beat_ahead,
  output logic [3:0]   beat_pop,

  // AXI4 read data
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [27:0]  axi_ruser,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  import mcdp_pkg::*;

  localparam int ENTRIES = 1 << POINTER_BITS;

  // order queue
  logic [13:0]           entries [ENTRIES];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [POINTER_BITS:0] count_next;
  logic                  queued;
  logic                  push;
  logic                  pop;

  assign push = push_valid && push_ready;
  assign count_next = write_pointer - read_pointer + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [13:0] entry;

    mcdp_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_channel, push_id, push_last, push_term};
    end

    assign entries[e] = entry;
  end

  // beat_valid of each width converter, registered here from its next
  // value, so that the pop is formed beside the gates below and crosses the
  // corridor only once, towards the converters
  logic [3:0]            beat_held;
  logic                  skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_held <= 4'b0000;
    end else begin
      beat_held <= beat_ahead;
    end
  end

  // Head entry, held in a register of its own: the 64-way select would
  // otherwise sit ahead of the pop. The register loads the entry behind the
  // head on a pop, or the pushed entry where that is the one to become the
  // head. push_valid waits on the port's ready from across the corridor, so
  // the gate opens on any pop or waiting request, and the load itself stays
  // exact.
  logic [13:0]           head;
  logic [1:0]            head_channel;
  logic [3:0]            head_id;
  logic                  head_last;
  logic [6:0]            head_term;
  logic [POINTER_BITS:0] read_next;
  logic                  head_from_push;
  logic                  head_load;
  logic                  push_may;
  logic                  head_enable;
  logic                  head_clk;

  assign read_next = read_pointer + 1'b1;
  assign head_from_push = push && (pop ? (write_pointer == read_next) : (write_pointer == read_pointer));
  assign head_load = pop || head_from_push;
  assign push_may = push_waiting && push_ready;
  assign head_enable = pop || push_may;

  mcdp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head <= head_from_push ? {push_channel, push_id, push_last, push_term} : entries[read_next[POINTER_BITS-1:0]];
    end
  end

  assign head_channel = head[13:12];
  assign head_id = head[11:8];
  assign head_last = head[7];
  assign head_term = head[6:0];

  // head beat, address folded back in
  logic [155:0]          words;
  logic [3:0]            uncorr;
  logic [162:0]          beat;

  assign words = beat_words[156*head_channel +: 156];
  assign uncorr = beat_uncorr[4*head_channel +: 4];

  always_comb begin
    beat[162:159] = head_id;
    beat[158] = head_last;
    beat[157:156] = (|uncorr) ? 2'b10 : 2'b00;
    for (int k = 0; k < 4; k++) begin
      beat[128 + 7*k +: 7] = words[39*k + 32 +: 7] ^ head_term ^ secded_addr_term({24'h000000, 2'(k)});
      beat[32*k +: 32] = words[39*k +: 32];
    end
  end

  // pop when the head's beat is complete
  logic [162:0]          skid;
  logic [3:0]            beat_select;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beat_select[c] = queued && !skid_valid && (head_channel == 2'(c));
    end
  end

  assign beat_pop = beat_select & beat_held;
  assign pop = |beat_pop;

  // R register and skid register
  logic                  out_free;
  logic                  out_load;
  logic                  skid_load;
  logic                  out_clk;
  logic                  skid_clk;

  assign out_free = !axi_rvalid || axi_rready;
  assign out_load = out_free && (skid_valid || pop);
  assign skid_load = pop && !out_free;

  mcdp_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {axi_rid, axi_rlast, axi_rresp, axi_ruser, axi_rdata} <= skid_valid ? skid : beat;
  end

  mcdp_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= beat;
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      push_ready <= 1'b0;
      queued <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      push_ready <= count_next != (POINTER_BITS + 1)'(ENTRIES);
      queued <= count_next != '0;
      skid_valid <= skid_valid ? !out_free : skid_load;
    end
  end

  // RVALID clears on the edge after which rst_n is low, never between edges
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_next_n) begin
      axi_rvalid <= 1'b0;
    end else begin
      axi_rvalid <= out_load || (axi_rvalid && !out_free);
    end
  end

  // Checks, from the first reset on. The core reset follows the clock, so
  // before it the registers hold whatever they powered up with; the flag
  // has an initial value for simulation and no load in the netlist.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert ((write_pointer == read_pointer) || (head == entries[read_pointer[POINTER_BITS-1:0]]));
      assert (queued == (write_pointer != read_pointer));
      assert (beat_held == beat_valid);
      assert (!push || push_may);
    end
  end

endmodule
