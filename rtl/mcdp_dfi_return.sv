// Read enable timing and routing of returned read data. Every committed read
// pushes its destination (a return buffer slot or a merge entry) into a FIFO,
// and since the PHY returns bursts in order, the head of that FIFO and a word
// count label each word in the DFI input register.
module mcdp_dfi_return (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  cfg_rdlat,
  input  logic        accept,

  // committed reads, in order
  input  logic        push,
  input  logic        push_merge,
  input  logic [5:0]  push_slot,
  output logic        full,
  output logic        busy,

  // RD on the command bus in the next cycle
  input  logic        issue,

  output logic        dfi_rddata_en,
  input  logic [47:0] dfi_rddata,
  input  logic        dfi_rddata_valid,

  output logic        ret_valid,
  output logic        ret_merge,
  output logic [5:0]  ret_slot,
  output logic [1:0]  ret_word,
  output logic [47:0] ret_data
);

  localparam int DEPTH = 8;
  localparam int ENABLE_BITS = 19;

  // read enable schedule, bit 0 drives dfi_rddata_en in the next cycle
  logic [ENABLE_BITS-1:0] enable_due;
  logic [ENABLE_BITS-1:0] issue_mask;

  assign issue_mask = {{(ENABLE_BITS - 4){1'b0}}, 4'hf} << cfg_rdlat;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_due <= '0;
    end else if (issue) begin
      enable_due <= (enable_due >> 1) | (issue_mask >> 1);
    end else begin
      enable_due <= enable_due >> 1;
    end
  end

  // The pin's register clears synchronously, on the first edge that samples
  // rst_n low, so a reset's assertion changes it only on clock edges.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      dfi_rddata_en <= 1'b0;
    end else begin
      dfi_rddata_en <= enable_due[0] || (issue && issue_mask[0]);
    end
  end

  // DFI input registers, the valid on the free clock
  logic        input_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dfi_rddata_valid;
    end
  end

  // destinations of outstanding bursts
  logic       route_merge [DEPTH];
  logic [5:0] route_slot [DEPTH];
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic       pop;

  // The data register loads only while a burst is outstanding. A word that
  // arrives with none outstanding is dropped by ret_valid anyway, and the
  // last word of a burst is taken before its pop lowers the count.
  logic data_clk;

  mcdp_clock_gate u_data_gate (
    .clk(clk),
    .enable(count != 4'd0),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ret_data <= dfi_rddata;
  end

  assign full = (count == 4'(DEPTH));
  assign ret_valid = input_valid && accept && (count != 4'd0);
  assign ret_merge = route_merge[head];
  assign ret_slot = route_slot[head];
  assign pop = ret_valid && (ret_word == 2'd3);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        route_merge[i] <= 1'b0;
        route_slot[i] <= 6'd0;
      end
    end else if (push) begin
      route_merge[tail] <= push_merge;
      route_slot[tail] <= push_slot;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      ret_word <= 2'd0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (!push && pop) begin
        count <= count - 4'd1;
      end
      if (ret_valid) begin
        ret_word <= ret_word + 2'd1;
      end
    end
  end

  assign busy = (count != 4'd0) || (enable_due != '0) || dfi_rddata_en;

  // checks, from the first reset on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      // the PHY returns nothing that was not read
      a_return_expected: assert (!(input_valid && accept && (count == 4'd0)));
    end
  end

endmodule
