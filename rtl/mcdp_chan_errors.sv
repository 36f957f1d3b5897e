// Error events of the partition, one a cycle. Uncorrectable events go first,
// then the read, merge and write converters in that order; any other event of
// the same cycle is dropped and flagged with err_lost.
module mcdp_chan_errors (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // write converter, source 0
  input  logic        write_valid,
  input  logic        write_uncorr,
  input  logic [6:0]  write_syndrome,
  input  logic [23:0] write_addr,

  // read converter, source 1
  input  logic        read_valid,
  input  logic        read_uncorr,
  input  logic [15:0] read_syndrome,
  input  logic [23:0] read_addr,

  // merge of old data, source 2
  input  logic        merge_valid,
  input  logic        merge_uncorr,
  input  logic [15:0] merge_syndrome,
  input  logic [23:0] merge_addr,

  output logic        err_valid,
  output logic        err_uncorr,
  output logic [1:0]  err_source,
  output logic [23:0] err_addr,
  output logic [15:0] err_syndrome,
  output logic        err_lost,

  output logic        empty
);

  localparam logic [1:0] SOURCE_WRITE = 2'd0;
  localparam logic [1:0] SOURCE_READ = 2'd1;
  localparam logic [1:0] SOURCE_MERGE = 2'd2;

  // pick one
  logic [2:0] arriving;
  logic [2:0] urgent;
  logic [2:0] pick;
  logic       any;
  logic       lost;

  assign arriving = {write_valid, merge_valid, read_valid};
  assign urgent = arriving & {write_uncorr, merge_uncorr, read_uncorr};
  assign any = |arriving;

  always_comb begin
    if (urgent[0]) begin
      pick = 3'b001;
    end else if (urgent[1]) begin
      pick = 3'b010;
    end else if (urgent[2]) begin
      pick = 3'b100;
    end else if (arriving[0]) begin
      pick = 3'b001;
    end else if (arriving[1]) begin
      pick = 3'b010;
    end else begin
      pick = 3'b100;
    end
  end

  assign lost = (arriving & ~pick) != 3'b000;

  // output registers
  logic event_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_lost <= 1'b0;
    end else begin
      err_valid <= any;
      err_lost <= lost;
    end
  end

  mcdp_clock_gate u_gate (
    .clk(clk),
    .enable(any),
    .test_enable(test_mode),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    case (pick)
      3'b001: begin
        err_uncorr <= read_uncorr;
        err_source <= SOURCE_READ;
        err_addr <= read_addr;
        err_syndrome <= read_syndrome;
      end
      3'b010: begin
        err_uncorr <= merge_uncorr;
        err_source <= SOURCE_MERGE;
        err_addr <= merge_addr;
        err_syndrome <= merge_syndrome;
      end
      default: begin
        err_uncorr <= write_uncorr;
        err_source <= SOURCE_WRITE;
        err_addr <= write_addr;
        err_syndrome <= {9'd0, write_syndrome};
      end
    endcase
  end

  assign empty = !err_valid && !err_lost;

endmodule
