// Reset synchronizer whose output falls and rises on clock edges. warn_n
// falls one cycle before rst_out_n. In test mode the pin drives the domain
// directly.
module mcdp_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic warn_n,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_in_n};
  end

  assign warn_n = test_mode ? rst_in_n : stage[STAGES-2];
  assign rst_out_n = test_mode ? rst_in_n : stage[STAGES-1];

endmodule
