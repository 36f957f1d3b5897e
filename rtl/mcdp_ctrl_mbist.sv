// MBIST start pulses and status bits held until each channel's next start
module mcdp_ctrl_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register access
  input  logic        write,
  input  logic [31:0] wdata,
  output logic [31:0] status,
  output logic        done_event,

  // channels
  output logic [3:0]  bist_start,
  output logic        bist_background,
  input  logic [3:0]  bist_busy,
  input  logic [3:0]  bist_done,
  input  logic [3:0]  bist_refused,
  input  logic [3:0]  bist_fail,
  input  logic [15:0] bist_fail_macro
);

  logic [3:0] start_mask;
  logic [3:0] done_held;
  logic [3:0] refused_held;

  assign start_mask = (write & wdata[0]) ? wdata[11:8] : 4'd0;
  assign done_event = |bist_done;

  // start and background
  logic start_enable;
  logic start_clk;

  assign start_enable = write | (|bist_start) | !rst_n;

  mcdp_clock_gate u_start_gate (
    .clk(clk),
    .enable(start_enable),
    .test_enable(test_mode),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= '0;
      bist_background <= 1'b0;
    end else begin
      bist_start <= start_mask;
      if (write) begin
        bist_background <= wdata[1];
      end
    end
  end

  // done and refused, cleared by the channel's next start
  logic held_enable;
  logic held_clk;

  assign held_enable = write | (|bist_done) | (|bist_refused) | !rst_n;

  mcdp_clock_gate u_held_gate (
    .clk(clk),
    .enable(held_enable),
    .test_enable(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_held <= '0;
      refused_held <= '0;
    end else begin
      done_held <= (done_held & ~start_mask) | bist_done;
      refused_held <= (refused_held & ~start_mask) | bist_refused;
    end
  end

  assign status = {bist_fail_macro, refused_held, bist_fail, done_held, bist_busy};

endmodule
