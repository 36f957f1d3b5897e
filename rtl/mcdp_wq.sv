// Write queue: 64 bursts of four RS words in WQ32 (bits 31:0) and WQ16 (bits
// 47:32), word address {slot, word}. Free slots are kept as a mask and the
// lowest free slot is offered. A read returns its word from the output register
// at the macro pins two cycles after rd_en, and MBIST reads use that register.
module mcdp_wq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // free slots
  output logic        alloc_valid,
  output logic [5:0]  alloc_slot,
  input  logic        alloc_take,
  input  logic        free_en,
  input  logic [5:0]  free_slot,
  output logic        empty,

  // write port
  input  logic        wr_en,
  input  logic [5:0]  wr_slot,
  input  logic [1:0]  wr_word,
  input  logic [47:0] wr_data,

  // read port
  input  logic        rd_en,
  input  logic [5:0]  rd_slot,
  input  logic [1:0]  rd_word,
  output logic [47:0] rd_data,

  // BIST
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic [7:0]  bist_wr_addr,
  input  logic [47:0] bist_wr_data,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_rd_addr,
  output logic [47:0] bist_rd_data
);

  // lowest set bit of eight
  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // free slot mask
  logic [63:0] free_slots;
  logic        slots_clk;

  mcdp_clock_gate u_slots_gate (
    .clk(clk),
    .enable(alloc_take || free_en),
    .test_enable(test_mode),
    .gated_clk(slots_clk)
  );

  always_ff @(posedge slots_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slots <= {64{1'b1}};
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (alloc_take && alloc_slot == 6'(i)) begin
          free_slots[i] <= 1'b0;
        end
        if (free_en && free_slot == 6'(i)) begin
          free_slots[i] <= 1'b1;
        end
      end
    end
  end

  // lowest free slot, in two levels of eight
  logic [7:0] group_free;
  logic [2:0] group;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = |free_slots[8 * g +: 8];
    end
  end

  assign group = lowest_set(group_free);
  assign alloc_slot = {group, lowest_set(free_slots[8 * group +: 8])};
  assign alloc_valid = |group_free;
  assign empty = &free_slots;

  // macros
  logic [47:0] macro_data;

  mcdp_sram #(
    .WIDTH(32)
  ) u_wq32 (
    .clk(clk),
    .rst_n(rst_n),
    .wr_en(wr_en),
    .wr_addr({wr_slot, wr_word}),
    .wr_data(wr_data[31:0]),
    .rd_en(rd_en),
    .rd_addr({rd_slot, rd_word}),
    .rd_data(macro_data[31:0]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data[31:0]),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  mcdp_sram #(
    .WIDTH(16)
  ) u_wq16 (
    .clk(clk),
    .rst_n(rst_n),
    .wr_en(wr_en),
    .wr_addr({wr_slot, wr_word}),
    .wr_data(wr_data[47:32]),
    .rd_en(rd_en),
    .rd_addr({rd_slot, rd_word}),
    .rd_data(macro_data[47:32]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data[47:32]),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  // output register at the macro pins
  logic        read_done;
  logic        output_clk;
  logic [47:0] output_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= rd_en || bist_rd_en;
    end
  end

  mcdp_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_word <= macro_data;
  end

  assign rd_data = output_word;
  assign bist_rd_data = output_word;

  // checks, from the first reset on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!(alloc_take && !alloc_valid));
      assert (!(free_en && free_slots[free_slot]));
    end
  end

endmodule
