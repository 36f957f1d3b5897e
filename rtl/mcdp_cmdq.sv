// In-order command queue. Each command carries its burst, its data source or
// merge entry, and the set of merge entries that were open on its burst when
// it was queued; the head goes to the formatter once that set has emptied. A
// read reserves its return buffer slot in the cycle the formatter takes it,
// and a write goes only once its data is complete in the write queue.
module mcdp_cmdq #(
  parameter int ENTRIES = 16,
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // from the request decode
  input  logic               push_en,
  input  logic [1:0]         push_kind,
  input  logic [21:0]        push_addr,
  input  logic [5:0]         push_slot,
  input  logic [ENTRIES-1:0] push_wait,
  output logic               room,

  // merge entries freed by their merged write
  input  logic [ENTRIES-1:0] freed,

  // a full write's data is complete in the write queue
  input  logic               credit_en,

  // return buffer reservation and read tracking
  input  logic               resv_valid,
  input  logic [5:0]         resv_slot,
  output logic               resv_take,
  input  logic               read_room,

  // to the formatter
  output logic               cmd_valid,
  input  logic               cmd_ready,
  output logic [1:0]         cmd_kind,
  output logic [21:0]        cmd_addr,
  output logic [5:0]         cmd_slot,

  output logic               empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;

  // pointers and count
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   credits;
  logic                    take;
  logic                    take_write;

  assign room = count != (POINTER_BITS+1)'(DEPTH);
  assign empty = count == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= '0;
    end else begin
      if (push_en) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push_en) - (POINTER_BITS+1)'(take);
      credits <= credits + (POINTER_BITS+1)'(credit_en) - (POINTER_BITS+1)'(take_write);
    end
  end

  // commands
  logic [1:0]         kind [DEPTH];
  logic [21:0]        addr [DEPTH];
  logic [5:0]         slot [DEPTH];
  logic [ENTRIES-1:0] wait_set [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_command
    logic load;
    logic clear;
    logic fields_clk;
    logic wait_clk;

    assign load = push_en && (write_pointer == POINTER_BITS'(i));
    assign clear = |(wait_set[i] & freed);

    mcdp_clock_gate u_fields_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_mode),
      .gated_clk(fields_clk)
    );

    logic [1:0]         kind_q;
    logic [21:0]        addr_q;
    logic [5:0]         slot_q;
    logic [ENTRIES-1:0] wait_q;

    always_ff @(posedge fields_clk) begin
      kind_q <= push_kind;
      addr_q <= push_addr;
      slot_q <= push_slot;
    end

    assign kind[i] = kind_q;
    assign addr[i] = addr_q;
    assign slot[i] = slot_q;
    assign wait_set[i] = wait_q;

    mcdp_clock_gate u_wait_gate (
      .clk(clk),
      .enable(load || clear),
      .test_enable(test_mode),
      .gated_clk(wait_clk)
    );

    // A free slot may hold a stale wait set; it is never read before a push
    // overwrites it.
    always_ff @(posedge wait_clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_q <= '0;
      end else if (load) begin
        wait_q <= push_wait;
      end else begin
        wait_q <= wait_q & ~freed;
      end
    end
  end

  // head
  logic head_waits;
  logic head_ready;

  assign cmd_kind = kind[read_pointer];
  assign cmd_addr = addr[read_pointer];
  assign head_waits = |wait_set[read_pointer];

  always_comb begin
    case (cmd_kind)
      KIND_READ: head_ready = resv_valid && read_room;
      KIND_WRITE: head_ready = credits != '0;
      default: head_ready = 1'b1;
    endcase
  end

  assign cmd_valid = !empty && !head_waits && head_ready;
  assign cmd_slot = (cmd_kind == KIND_READ) ? resv_slot : slot[read_pointer];
  assign take = cmd_valid && cmd_ready;
  assign take_write = take && (cmd_kind == KIND_WRITE);
  assign resv_take = take && (cmd_kind == KIND_READ);

  // checks, from the first reset on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!push_en || room);
    end
  end

endmodule
