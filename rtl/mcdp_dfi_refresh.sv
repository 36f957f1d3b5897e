// Refresh interval timer and count of postponed refreshes
module mcdp_dfi_refresh (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] cfg_trefi,
  input  logic        cfg_ref_en,
  input  logic        refresh_issued,
  output logic        pending,
  output logic        urgent,
  output logic        active
);

  localparam logic [3:0] POSTPONE_LIMIT = 4'd8;

  logic [15:0] interval_count;
  logic [15:0] interval_next;
  logic        tick;
  logic [3:0]  owed;

  // interval, on the free clock
  logic reload;

  assign tick = cfg_ref_en && (interval_count <= 16'd1);
  assign reload = !cfg_ref_en || tick;
  assign interval_next = reload ? cfg_trefi : interval_count - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count[3:0] <= 4'd0;
    end else begin
      interval_count[3:0] <= interval_next[3:0];
    end
  end

  // The upper bits change only on a reload or a borrow out of the lower
  // four, so they run on a gate that is open once in 16 cycles.
  logic upper_clk;

  mcdp_clock_gate u_upper_gate (
    .clk(clk),
    .enable(reload || (interval_count[3:0] == 4'd0)),
    .test_enable(test_mode),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count[15:4] <= 12'd0;
    end else begin
      interval_count[15:4] <= interval_next[15:4];
    end
  end

  // A reset may have cut short a run of postponed refreshes, so we start
  // out owing the full eight and pay them once refresh is enabled.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= POSTPONE_LIMIT;
    end else if (tick && !refresh_issued && (owed != 4'hf)) begin
      owed <= owed + 4'd1;
    end else if (!tick && refresh_issued && (owed != 4'd0)) begin
      owed <= owed - 4'd1;
    end
  end

  assign pending = cfg_ref_en && (owed != 4'd0);
  assign urgent = cfg_ref_en && (owed >= POSTPONE_LIMIT);

  // The owed count can change in the next cycle. A tick is seen one cycle
  // ahead in interval_next, whatever cfg_ref_en does meanwhile.
  assign active = (owed != 4'd0) || tick || (interval_next <= 16'd1);

endmodule
