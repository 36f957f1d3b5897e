// Two-entry input buffer whose ready comes straight from a register
module mcdp_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_next_n,
  input  logic             test_mode,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             in_take;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             skid_enable;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             out_clk;
  logic             skid_clk;

  // handshakes
  assign in_take = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (skid_valid || in_take);
  assign skid_load = in_take && !out_free;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !out_free;
    end else begin
      skid_valid_next = skid_load;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_load || (out_valid && !out_free);
      skid_valid <= skid_valid_next;
    end
  end

  // The ready drives a pin, so it clears synchronously, on the edge after
  // which rst_n is low (rst_next_n gives rst_n's value after the next edge).
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_next_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable && !skid_valid_next;
    end
  end

  // data
  mcdp_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // out_ready may come from the far end of the corridor, so the skid
  // register loads on every beat taken behind a full output. The skid is
  // empty whenever a beat is taken, so a load it did not need overwrites
  // nothing.
  assign skid_enable = in_take && out_valid;

  mcdp_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
