// DRAM command register and its request to each selected channel
module mcdp_ctrl_dcmd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register access
  input  logic        write,
  input  logic [31:0] wdata,
  output logic [31:0] value,
  output logic        busy,
  output logic        done,

  // channels
  output logic [3:0]  dcmd_req,
  output logic [2:0]  dcmd_kind,
  output logic [1:0]  dcmd_bank,
  output logic [12:0] dcmd_addr,
  input  logic [3:0]  dcmd_ack
);

  import mcdp_pkg::*;

  logic [3:0] mask;
  logic       accept;
  logic       issue;
  logic [2:0] new_kind;
  logic [3:0] new_mask;

  assign new_kind = wdata[2:0];
  assign new_mask = wdata[11:8];
  assign busy = |dcmd_req;
  assign accept = write & !busy;
  assign issue = accept & (new_mask != 4'd0) & (new_kind >= DCMD_MRS) & (new_kind <= DCMD_REF);

  // fields
  logic fields_enable;
  logic fields_clk;

  assign fields_enable = accept | !rst_n;

  mcdp_clock_gate u_fields_gate (
    .clk(clk),
    .enable(fields_enable),
    .test_enable(test_mode),
    .gated_clk(fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      dcmd_kind <= '0;
      dcmd_bank <= '0;
      mask <= '0;
      dcmd_addr <= '0;
    end else begin
      dcmd_kind <= new_kind;
      dcmd_bank <= wdata[5:4];
      mask <= new_mask;
      dcmd_addr <= wdata[28:16];
    end
  end

  // request per channel
  // dcmd_ack is used as it arrives, so a request falls in the cycle after
  // its acknowledge and the formatter never sees it a second time.
  logic       req_enable;
  logic       req_clk;
  logic [3:0] req_left;

  assign req_enable = accept | busy | !rst_n;
  assign req_left = dcmd_req & ~dcmd_ack;
  assign done = busy & (req_left == 4'd0);

  mcdp_clock_gate u_req_gate (
    .clk(clk),
    .enable(req_enable),
    .test_enable(test_mode),
    .gated_clk(req_clk)
  );

  always_ff @(posedge req_clk or negedge rst_n) begin
    if (!rst_n) begin
      dcmd_req <= '0;
    end else begin
      dcmd_req <= issue ? new_mask : req_left;
    end
  end

  assign value = {busy, 2'd0, dcmd_addr, 4'd0, mask, 2'd0, dcmd_bank, 1'b0, dcmd_kind};

endmodule
