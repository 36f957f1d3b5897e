// Route of converted write words. The request decode queues each write beat's
// destination (a write queue slot or a merge entry); the converter's words
// follow in the same order, four per beat. Once a beat's last word is placed,
// its write status goes out and a full write's command is credited with its
// data.
module mcdp_chan_route #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // from the request decode
  input  logic        push_en,
  input  logic        push_merge,
  input  logic [5:0]  push_slot,
  input  logic [21:0] push_addr,
  output logic        room,

  // write converter output
  input  logic        conv_valid,
  output logic        conv_ready,
  input  logic [47:0] conv_word,
  input  logic        conv_poison,
  input  logic [3:0]  conv_strb,
  input  logic        conv_corrected,
  input  logic [6:0]  conv_syndrome,

  // write queue
  output logic        wq_wr_en,
  output logic [5:0]  wq_wr_slot,
  output logic [1:0]  wq_wr_word,
  output logic [47:0] wq_wr_data,

  // merge entries
  output logic        merge_valid,
  input  logic        merge_ready,
  output logic [4:0]  merge_entry,
  output logic [1:0]  merge_word,
  output logic [47:0] merge_data,
  output logic        merge_poison,
  output logic [3:0]  merge_strb,

  output logic        credit_en,

  output logic        wrsp_valid,
  output logic        wrsp_uncorr,

  // errors found by the write converter
  output logic        event_valid,
  output logic        event_uncorr,
  output logic [6:0]  event_syndrome,
  output logic [23:0] event_addr,

  output logic        empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // destinations
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [1:0]              word;
  logic                    uncorr_seen;
  logic                    take;
  logic                    last;
  logic                    head_merge;
  logic [5:0]              head_slot;
  logic [21:0]             head_addr;

  logic        merge_flag [DEPTH];
  logic [5:0]  slot [DEPTH];
  logic [21:0] addr [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_destination
    logic destination_clk;

    mcdp_clock_gate u_gate (
      .clk(clk),
      .enable(push_en && (write_pointer == POINTER_BITS'(i))),
      .test_enable(test_mode),
      .gated_clk(destination_clk)
    );

    logic        merge_q;
    logic [5:0]  slot_q;
    logic [21:0] addr_q;

    always_ff @(posedge destination_clk) begin
      merge_q <= push_merge;
      slot_q <= push_slot;
      addr_q <= push_addr;
    end

    assign merge_flag[i] = merge_q;
    assign slot[i] = slot_q;
    assign addr[i] = addr_q;
  end

  assign head_merge = merge_flag[read_pointer];
  assign head_slot = slot[read_pointer];
  assign head_addr = addr[read_pointer];
  assign room = count != (POINTER_BITS+1)'(DEPTH);

  // words
  assign conv_ready = (count != '0) && (!head_merge || merge_ready);
  assign take = conv_valid && conv_ready;
  assign last = word == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      word <= 2'd0;
      uncorr_seen <= 1'b0;
      wrsp_valid <= 1'b0;
      wrsp_uncorr <= 1'b0;
    end else begin
      if (push_en) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take && last) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push_en) - (POINTER_BITS+1)'(take && last);
      if (take) begin
        word <= word + 2'd1;
        uncorr_seen <= !last && (uncorr_seen || conv_poison);
      end
      wrsp_valid <= take && last;
      wrsp_uncorr <= uncorr_seen || conv_poison;
    end
  end

  assign wq_wr_en = take && !head_merge;
  assign wq_wr_slot = head_slot;
  assign wq_wr_word = word;
  assign wq_wr_data = conv_word;
  assign credit_en = take && last && !head_merge;

  assign merge_valid = conv_valid && (count != '0) && head_merge;
  assign merge_entry = head_slot[4:0];
  assign merge_word = word;
  assign merge_data = conv_word;
  assign merge_poison = conv_poison;
  assign merge_strb = conv_strb;

  // converter error events, with the lane's address
  assign event_valid = take && (conv_corrected || conv_poison);
  assign event_uncorr = conv_poison;
  assign event_syndrome = conv_syndrome;
  assign event_addr = {head_addr, word};

  assign empty = (count == '0) && !wrsp_valid;

endmodule
