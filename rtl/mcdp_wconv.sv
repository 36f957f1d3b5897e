// SEC-DED lane word to RS word in two stages. Stage 1 registers the lane word
// with its syndrome. Stage 2 flips a single data bit if the syndrome names one,
// then encodes the RS checks, or XORs the RS poison pattern into the checks of
// the received data when the syndrome is uncorrectable. Both stages hold while
// out_ready is low.
module mcdp_wconv
  import mcdp_pkg::*;
  import mcdp_code_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [38:0] in_word,
  input  logic [3:0]  in_strb,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_word,
  output logic        out_poison,
  output logic [3:0]  out_strb,
  output logic        out_corrected,
  output logic [6:0]  out_syndrome
);

  // handshake
  logic stage1_valid;
  logic stage1_load;
  logic stage2_load;

  assign stage2_load = stage1_valid && (!out_valid || out_ready);
  assign in_ready = !stage1_valid || stage2_load;
  assign stage1_load = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (in_ready) begin
        stage1_valid <= in_valid;
      end
      if (!out_valid || out_ready) begin
        out_valid <= stage1_valid;
      end
    end
  end

  // stage 1: data and syndrome
  // The received checks are not kept, because with the data they are given
  // exactly by the syndrome.
  logic        stage1_clk;
  logic [31:0] stage1_data;
  logic [6:0]  stage1_syndrome;
  logic [3:0]  stage1_strb;

  mcdp_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_load),
    .test_enable(test_mode),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_word[31:0];
    stage1_syndrome <= secded_syndrome(in_word);
    stage1_strb <= in_strb;
  end

  // syndrome decode
  logic [31:0] data_flip;
  logic [6:0]  check_flip;
  logic        corrected;
  logic        uncorrectable;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_flip[i] = (stage1_syndrome == SECDED_DATA_COLS[i]);
    end
    for (int r = 0; r < 7; r++) begin
      check_flip[r] = (stage1_syndrome == 7'(1 << r));
    end
  end

  assign corrected = (|data_flip) || (|check_flip);
  assign uncorrectable = (stage1_syndrome != 7'd0) && !corrected;

  // The checks of the corrected data are taken by linearity, as the checks of
  // the received data XOR the checks of the flipped bit, so the column match
  // runs beside the wide check tree and not in front of it.
  logic [31:0] next_data;
  logic [15:0] next_checks;

  assign next_data = stage1_data ^ data_flip;
  assign next_checks = rs_checks(stage1_data) ^ rs_checks(data_flip) ^ (uncorrectable ? RS_POISON : 16'h0000);

  // stage 2: RS word
  logic stage2_clk;

  mcdp_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2_load),
    .test_enable(test_mode),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_word <= {next_checks, next_data};
    out_poison <= uncorrectable && (|stage1_strb);
    out_corrected <= corrected && (|stage1_strb);
    out_strb <= stage1_strb;
    out_syndrome <= stage1_syndrome;
  end

endmodule
