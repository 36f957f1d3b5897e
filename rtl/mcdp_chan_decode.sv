// Request decode. A request takes two cycles: the first registers which merge
// entries hold its burst, the second acts on that match with the entries'
// state of the moment. A read queues a command, a full write takes a write
// queue slot and queues its command, and a partial write joins the open entry
// of its burst or opens a new one with a merge read. Reads and full writes
// close their burst's entries to joins, and every queued command records the
// entries it must wait for.
module mcdp_chan_decode #(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,

  // head of the request buffer
  input  logic               req_valid,
  output logic               req_pop,
  input  logic               req_write,
  input  logic               req_partial,

  // merge entries
  input  logic [ENTRIES-1:0] match,
  input  logic [ENTRIES-1:0] entry_valid,
  input  logic [ENTRIES-1:0] joinable,
  input  logic [ENTRIES-1:0] freed,
  input  logic               free_valid,
  input  logic [4:0]         free_entry,
  output logic               alloc_en,
  output logic [4:0]         alloc_entry,
  output logic               join_en,
  output logic [4:0]         join_entry,
  output logic [ENTRIES-1:0] close,

  // command queue
  input  logic               cmd_room,
  output logic               cmd_push,
  output logic [1:0]         cmd_kind,
  output logic [5:0]         cmd_slot,
  output logic [ENTRIES-1:0] cmd_wait,

  // write queue slots
  input  logic               wq_alloc_valid,
  input  logic [5:0]         wq_alloc_slot,
  output logic               wq_alloc_take,

  // write data route
  input  logic               route_room,
  output logic               route_push,
  output logic               route_merge,
  output logic [5:0]         route_slot,

  output logic               busy
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_MERGE_READ = 2'd2;

  // compare cycle
  logic               matched;
  logic [ENTRIES-1:0] match_q;
  logic               act;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched <= 1'b0;
      match_q <= '0;
    end else if (!matched) begin
      matched <= req_valid && !hold;
      match_q <= match;
    end else begin
      matched <= !act;
      match_q <= match_q & ~freed;
    end
  end

  assign busy = matched;

  // act cycle
  logic [ENTRIES-1:0] join_hit;
  logic [ENTRIES-1:0] live;
  logic               can_join;
  logic               is_read;
  logic               is_full;
  logic               is_partial;
  logic               act_read;
  logic               act_full;
  logic               act_join;
  logic               act_open;

  assign join_hit = match_q & joinable;
  assign live = match_q & entry_valid;
  assign can_join = |join_hit;
  assign is_read = !req_write;
  assign is_full = req_write && !req_partial;
  assign is_partial = req_write && req_partial;

  assign act_read = is_read && cmd_room;
  assign act_full = is_full && cmd_room && route_room && wq_alloc_valid;
  assign act_join = is_partial && can_join && route_room;
  assign act_open = is_partial && !can_join && route_room && cmd_room && free_valid;
  assign act = matched && !hold && (act_read || act_full || act_join || act_open);

  always_comb begin
    join_entry = 5'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (join_hit[e]) begin
        join_entry = 5'(e);
      end
    end
  end

  assign req_pop = act;

  // An entry freed in this cycle is left out of the new command's wait set,
  // because its bit would otherwise never be cleared and the command would
  // wait for good.
  assign cmd_push = act && !act_join;
  assign cmd_kind = is_read ? KIND_READ : (is_full ? KIND_WRITE : KIND_MERGE_READ);
  assign cmd_slot = is_full ? wq_alloc_slot : {1'b0, free_entry};
  assign cmd_wait = live & ~freed;
  assign close = (act && !is_partial) ? live : '0;

  assign alloc_en = act && act_open;
  assign alloc_entry = free_entry;
  assign join_en = act && act_join;
  assign wq_alloc_take = act && act_full;

  assign route_push = act && !is_read;
  assign route_merge = is_partial;
  assign route_slot = is_full ? wq_alloc_slot : {1'b0, (act_join ? join_entry : free_entry)};

  // checks, from the first reset on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert ((join_hit & (join_hit - 1'b1)) == '0);
    end
  end

endmodule
