// Two-entry input buffer of a partition port, with ready from a register
module mcdp_chan_intake #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             hold,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;

  assign push = in_valid && in_ready;
  assign out_valid = count != 2'd0;
  assign count_next = count + 2'(push) - 2'(out_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (out_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      in_ready <= (count_next != 2'd2) && !hold;
    end
  end

  // storage
  logic [WIDTH-1:0] slot_data [2];

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic slot_clk;

    mcdp_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == 1'(i))),
      .test_enable(test_mode),
      .gated_clk(slot_clk)
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge slot_clk) begin
      data_q <= in_data;
    end

    assign slot_data[i] = data_q;
  end

  assign out_data = slot_data[read_pointer];

  // checks, from the first reset on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!out_pop || out_valid);
    end
  end

endmodule
