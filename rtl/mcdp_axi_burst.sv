// Beat addresses of one AXI4 burst (FIXED, INCR, WRAP), one beat a cycle.
// A new burst can be loaded in the cycle that the last beat of the current
// one leaves, so back-to-back single-beat bursts run at full rate.
module mcdp_axi_burst #(
  parameter int INFO_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic [27:0]           load_addr,
  input  logic [7:0]            load_len,
  input  logic [2:0]            load_size,
  input  logic [1:0]            load_burst,
  input  logic [INFO_WIDTH-1:0] load_info,

  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic [27:0]           beat_addr,
  output logic                  beat_last,
  output logic [INFO_WIDTH-1:0] beat_info,

  // the beat of the next cycle
  output logic                  next_beat_valid,
  output logic [27:0]           next_beat_addr
);

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  logic                  advance;
  logic                  load;
  logic [7:0]            remaining;
  logic [2:0]            size;
  logic [1:0]            burst;
  logic [7:0]            wrap_mask;
  logic [7:0]            size_mask;
  logic [7:0]            load_size_mask;
  logic [27:0]           aligned;
  logic [27:0]           incremented;
  logic [27:0]           wrapped;
  logic [27:0]           next_addr;
  logic                  state_clk;

  assign advance = beat_valid && beat_ready;
  assign beat_last = remaining == 8'd0;
  assign load_ready = !beat_valid || (advance && beat_last);
  assign load = load_valid && load_ready;

  // next beat address
  assign size_mask = (8'd1 << size) - 8'd1;
  assign aligned = {beat_addr[27:8], beat_addr[7:0] & ~size_mask};
  assign incremented = aligned + (28'd1 << size);
  assign wrapped = {beat_addr[27:8], (beat_addr[7:0] & ~wrap_mask) | (incremented[7:0] & wrap_mask)};

  always_comb begin
    if (burst == BURST_FIXED) begin
      next_addr = beat_addr;
    end else if (burst == BURST_WRAP) begin
      next_addr = wrapped;
    end else begin
      next_addr = incremented;
    end
  end

  // wrap window of (len + 1) << size bytes
  assign load_size_mask = (8'd1 << load_size) - 8'd1;

  // control
  assign next_beat_valid = load || (beat_valid && !(advance && beat_last));

  always_comb begin
    if (load) begin
      next_beat_addr = load_addr;
    end else if (advance) begin
      next_beat_addr = next_addr;
    end else begin
      next_beat_addr = beat_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= next_beat_valid;
    end
  end

  // burst state
  mcdp_clock_gate u_state_gate (
    .clk(clk),
    .enable(load || advance),
    .test_enable(test_mode),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      beat_addr <= load_addr;
      remaining <= load_len;
      size <= load_size;
      burst <= load_burst;
      wrap_mask <= ({4'b0000, load_len[3:0]} << load_size) | load_size_mask;
      beat_info <= load_info;
    end else begin
      beat_addr <= next_addr;
      remaining <= remaining - 8'd1;
    end
  end

endmodule
