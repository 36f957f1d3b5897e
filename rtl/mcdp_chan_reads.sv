// Burst addresses of the reads between the formatter and the rd port, oldest
// first, so that read errors can be logged with their lane's address
module mcdp_chan_reads #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        push_en,
  input  logic [21:0] push_addr,
  output logic        room,

  // a word leaves the read converter
  input  logic        word_done,
  output logic [23:0] word_addr,

  output logic        empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [1:0]              word;
  logic                    pop;
  logic [21:0]             addr [DEPTH];

  assign pop = word_done && (word == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      word <= 2'd0;
    end else begin
      if (push_en) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (word_done) begin
        word <= word + 2'd1;
      end
      count <= count + (POINTER_BITS+1)'(push_en) - (POINTER_BITS+1)'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_read
    logic read_clk;

    mcdp_clock_gate u_gate (
      .clk(clk),
      .enable(push_en && (write_pointer == POINTER_BITS'(i))),
      .test_enable(test_mode),
      .gated_clk(read_clk)
    );

    logic [21:0] addr_q;

    always_ff @(posedge read_clk) begin
      addr_q <= push_addr;
    end

    assign addr[i] = addr_q;
  end

  assign word_addr = {addr[read_pointer], word};
  assign room = count != (POINTER_BITS+1)'(DEPTH);
  assign empty = count == '0;

  // checks, from the first reset on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!word_done || !empty);
    end
  end

endmodule
