// Read return buffer: 64 bursts of four RS words in RB32 (bits 31:0) and RB16
// (bits 47:32), used in order as a ring. Slots are reserved by read commands
// and filled in that order, and the words of the oldest slot stream out as
// soon as they are written: a word written in cycle t is read in t+1 and sits
// in the output register in t+3. Reads are issued a cycle ahead of out_ready,
// and a word that finds the output register still held is dropped and read
// again, because every macro output goes straight into one register and a
// skid register would put a multiplexer behind the pins.
module mcdp_rb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // reservations
  output logic        resv_valid,
  output logic [5:0]  resv_slot,
  input  logic        resv_take,
  output logic        empty,

  // returned words
  input  logic        wr_en,
  input  logic [5:0]  wr_slot,
  input  logic [1:0]  wr_word,
  input  logic [47:0] wr_data,

  // words to the read converter
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_word,

  // BIST
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic [7:0]  bist_wr_addr,
  input  logic [47:0] bist_wr_data,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_rd_addr,
  output logic [47:0] bist_rd_data
);

  // Ring positions carry one wrap bit above the slot or word address. Slots
  // are released when their last word leaves, so the release position is the
  // leave position without its word bits.
  logic [6:0] reserve_position;
  logic [8:0] write_position;
  logic [8:0] issue_position;
  logic [8:0] load_position;
  logic [8:0] leave_position;
  logic [6:0] release_position;

  assign release_position = leave_position[8:2];
  assign resv_slot = reserve_position[5:0];
  assign resv_valid = reserve_position != {~release_position[6], release_position[5:0]};
  assign empty = reserve_position == release_position;

  // read issue
  logic read_issue;
  logic read_arrived;
  logic [7:0] read_address;
  logic stall;
  logic load;
  logic drop;
  logic issue;
  logic leave;

  assign stall = out_valid && !out_ready;
  assign load = read_arrived && !stall;
  assign drop = read_arrived && stall;
  assign leave = out_valid && out_ready;

  // The word at the issue position may be read next cycle once it is written,
  // which includes a write in this cycle because slots fill in ring order.
  // No read is issued while the output register is held.
  assign issue = ((issue_position != write_position) || wr_en) && !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_position <= 7'd0;
      write_position <= 9'd0;
      issue_position <= 9'd0;
      load_position <= 9'd0;
      leave_position <= 9'd0;
      read_issue <= 1'b0;
      read_arrived <= 1'b0;
      read_address <= 8'd0;
      out_valid <= 1'b0;
    end else begin
      if (resv_take) begin
        reserve_position <= reserve_position + 7'd1;
      end
      if (wr_en) begin
        write_position <= write_position + 9'd1;
      end

      // A dropped word rewinds the issue position, and the read already in
      // the macro behind it is discarded when it arrives.
      if (drop) begin
        issue_position <= load_position;
      end else if (issue) begin
        issue_position <= issue_position + 9'd1;
      end
      read_issue <= issue;
      if (issue) begin
        read_address <= issue_position[7:0];
      end
      read_arrived <= read_issue && !drop;

      if (load) begin
        load_position <= load_position + 9'd1;
      end
      if (leave) begin
        leave_position <= leave_position + 9'd1;
      end
      out_valid <= load || stall;
    end
  end

  // macros
  logic [47:0] macro_data;

  mcdp_sram #(
    .WIDTH(32)
  ) u_rb32 (
    .clk(clk),
    .rst_n(rst_n),
    .wr_en(wr_en),
    .wr_addr({wr_slot, wr_word}),
    .wr_data(wr_data[31:0]),
    .rd_en(read_issue),
    .rd_addr(read_address),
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
  ) u_rb16 (
    .clk(clk),
    .rst_n(rst_n),
    .wr_en(wr_en),
    .wr_addr({wr_slot, wr_word}),
    .wr_data(wr_data[47:32]),
    .rd_en(read_issue),
    .rd_addr(read_address),
    .rd_data(macro_data[47:32]),
    .bist_en(bist_en),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data[47:32]),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr)
  );

  // output register at the macro pins
  logic bist_read_done;
  logic output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_done <= 1'b0;
    end else begin
      bist_read_done <= bist_rd_en;
    end
  end

  mcdp_clock_gate u_output_gate (
    .clk(clk),
    .enable(load || bist_read_done),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_word <= macro_data;
  end

  assign bist_rd_data = out_word;

  // checks, from the first reset on
  logic checking = 1'b0;

  // Words must arrive in ring order and only into reserved slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!(resv_take && !resv_valid));
      assert (!(wr_en && {wr_slot, wr_word} != write_position[7:0]));
      assert (!(wr_en && write_position[8:2] == reserve_position));
    end
  end

endmodule
