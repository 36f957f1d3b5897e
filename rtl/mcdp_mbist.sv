// March C- over the write queue and return buffer macros, all four at once
// through their BIST ports: up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
// down(r1,w0) up(r0), one operation a cycle, writes on port A and reads on
// port B. The background is solid or checkerboard, chosen at start. Each read
// is compared two cycles later in the buffer's output register, and a mismatch
// sets the bit of its macro in fail_macro, which holds until the next start.
module mcdp_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // control and status
  input  logic        start,
  input  logic        background,
  input  logic        quiet,
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        fail,
  output logic [3:0]  fail_macro,

  // BIST ports of the write queue and the return buffer
  output logic        bist_en,
  output logic        wq_bist_wr_en,
  output logic [7:0]  wq_bist_wr_addr,
  output logic [47:0] wq_bist_wr_data,
  output logic        wq_bist_rd_en,
  output logic [7:0]  wq_bist_rd_addr,
  input  logic [47:0] wq_bist_rd_data,
  output logic        rb_bist_wr_en,
  output logic [7:0]  rb_bist_wr_addr,
  output logic [47:0] rb_bist_wr_data,
  output logic        rb_bist_rd_en,
  output logic [7:0]  rb_bist_rd_addr,
  input  logic [47:0] rb_bist_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE,
    EXIT
  } state_e;

  state_e state;
  state_e state_next;
  logic   accept;
  logic   last_operation;

  assign accept = (state == IDLE) && start && quiet;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        state_next = RUN;
      end
      RUN: begin
        if (last_operation) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        state_next = LEAVE;
      end
      LEAVE: begin
        state_next = EXIT;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
      done <= state == EXIT;
      refused <= start && !accept;
    end
  end

  // BIST enable
  // The enable has no asynchronous reset. A reset clears the operation
  // registers at once and the enable one edge later, so that even an aborted
  // run leaves a cycle without access on both sides of the enable change.
  // This needs a clock edge during reset, so clk must not be gated off then.
  always_ff @(posedge clk) begin
    bist_en <= (state_next == RUN) || (state_next == DRAIN) || (state_next == LEAVE);
  end

  // sequencer clock
  logic sequence_clk;

  mcdp_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(state != IDLE),
    .test_enable(test_mode),
    .gated_clk(sequence_clk)
  );

  // element, address and operation within the element
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       checkerboard;
  logic       two_operations;
  logic       descending;
  logic       element_end;
  logic       write;
  logic       value;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = (descending ? (address == 8'h00) : (address == 8'hff)) && (second || !two_operations);
  assign last_operation = (element == 3'd5) && element_end;

  // Writes store element[0] (w0 w1 w0 w1 w0) and reads expect its inverse
  // (r0 r1 r0 r1 r0 from element 1 on).
  assign write = (element == 3'd0) || second;
  assign value = write ? element[0] : !element[0];

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      address <= 8'h00;
      second <= 1'b0;
    end else if (state == ENTER) begin
      element <= 3'd0;
      address <= 8'h00;
      second <= 1'b0;
    end else if (state == RUN) begin
      second <= two_operations && !second;
      if (element_end) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'hff : 8'h00;
      end else if (second || !two_operations) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // The background is sampled with the accepted start, on the free clock,
  // because the sequencer clock is still closed in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checkerboard <= 1'b0;
    end else if (accept) begin
      checkerboard <= background;
    end
  end

  // operation registers
  logic       write_enable;
  logic       read_enable;
  logic [7:0] operation_address;
  logic       even_bit;
  logic       odd_bit;

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= (state == RUN) && write;
      read_enable <= (state == RUN) && !write;
    end
  end

  // The pattern is kept as its even and odd bits. For a value of 0, solid is
  // all zeros and checkerboard is 0x5555 on even addresses and 0xaaaa on odd.
  always_ff @(posedge sequence_clk) begin
    operation_address <= address;
    even_bit <= value ^ (checkerboard && !address[0]);
    odd_bit <= value ^ (checkerboard && address[0]);
  end

  assign wq_bist_wr_en = write_enable;
  assign wq_bist_wr_addr = operation_address;
  assign wq_bist_wr_data = {24{odd_bit, even_bit}};
  assign wq_bist_rd_en = read_enable;
  assign wq_bist_rd_addr = operation_address;
  assign rb_bist_wr_en = write_enable;
  assign rb_bist_wr_addr = operation_address;
  assign rb_bist_wr_data = {24{odd_bit, even_bit}};
  assign rb_bist_rd_en = read_enable;
  assign rb_bist_rd_addr = operation_address;

  // expected data, two cycles behind the read
  logic [1:0] check;
  logic [1:0] expect_even;
  logic [1:0] expect_odd;

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 2'b00;
    end else begin
      check <= {check[0], read_enable};
    end
  end

  always_ff @(posedge sequence_clk) begin
    expect_even <= {expect_even[0], even_bit};
    expect_odd <= {expect_odd[0], odd_bit};
  end

  // compare
  logic [47:0] expected;
  logic [3:0]  mismatch;

  assign expected = {24{expect_odd[1], expect_even[1]}};
  assign mismatch[0] = |(wq_bist_rd_data[31:0] ^ expected[31:0]);
  assign mismatch[1] = |(wq_bist_rd_data[47:32] ^ expected[47:32]);
  assign mismatch[2] = |(rb_bist_rd_data[31:0] ^ expected[31:0]);
  assign mismatch[3] = |(rb_bist_rd_data[47:32] ^ expected[47:32]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_macro <= 4'h0;
      fail <= 1'b0;
    end else if (accept) begin
      fail_macro <= 4'h0;
      fail <= 1'b0;
    end else if (check[1]) begin
      fail_macro <= fail_macro | mismatch;
      fail <= fail || (|mismatch);
    end
  end

endmodule
