// RS word to SEC-DED lane word in two stages. Stage 1 registers the RS word
// with its syndromes. Stage 2 corrects a single symbol and encodes the SEC-DED
// checks, or XORs the SEC-DED poison pattern into the checks of the data bytes
// as read when the word is uncorrectable. Both stages hold while out_ready is
// low.
module mcdp_rconv
  import mcdp_pkg::*;
  import mcdp_code_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_word,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [38:0] out_word,
  output logic        out_uncorr,
  output logic        out_corrected,
  output logic [15:0] out_syndrome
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

  // stage 1: data and syndromes
  // The check bytes are not kept, because with the data they are given
  // exactly by the syndromes.
  logic        stage1_clk;
  logic [31:0] stage1_data;
  logic [15:0] stage1_syndrome;

  mcdp_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_load),
    .test_enable(test_mode),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_word[31:0];
    stage1_syndrome <= rs_syndrome(in_word);
  end

  // symbol decode
  logic [7:0]  s0;
  logic [5:0]  position;
  logic        corrected;
  logic        uncorrectable;

  assign s0 = stage1_syndrome[7:0];
  assign position = rs_error_position(stage1_syndrome);

  // S0 times alpha^i differs for every i, so at most one position matches and
  // any match is a single-symbol error.
  assign corrected = |position;
  assign uncorrectable = (stage1_syndrome != 16'h0000) && !corrected;

  // Each data byte's share of the SEC-DED checks is taken from S0 alone and
  // selected by the position afterwards, so the check tree runs beside the
  // position match.
  logic [31:0] data_error;
  logic [6:0]  check_error;

  always_comb begin
    data_error = 32'h0;
    check_error = 7'h00;
    for (int k = 0; k < 4; k++) begin
      if (position[k + 2]) begin
        data_error[8 * k +: 8] = s0;
        check_error = check_error ^ secded_data_checks(32'(s0) << (8 * k));
      end
    end
  end

  logic [31:0] next_data;
  logic [6:0]  next_checks;

  assign next_data = stage1_data ^ data_error;
  assign next_checks = secded_data_checks(stage1_data) ^ check_error ^ (uncorrectable ? SECDED_POISON : 7'h00);

  // stage 2: lane word
  logic stage2_clk;

  mcdp_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2_load),
    .test_enable(test_mode),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_word <= {next_checks, next_data};
    out_uncorr <= uncorrectable;
    out_corrected <= corrected;
    out_syndrome <= stage1_syndrome;
  end

endmodule
