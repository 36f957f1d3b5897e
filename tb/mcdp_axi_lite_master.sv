// AXI4-Lite master on cfg_clk, one access at a time
module mcdp_axi_lite_master
  import mcdp_tb_pkg::*;
(
  input  logic        cfg_clk,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 4000;

  // clk cycle of the last address handshake
  longint accepted_cycle = 0;
  int accesses = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b1;
  end

  task automatic write_strobed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int waited;
    awaddr <= addr;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobe;
    wvalid <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    resp = 2'b11;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (awvalid && awready && !address_done) begin
        address_done = 1'b1;
        awvalid <= 1'b0;
        accepted_cycle = cycle;
      end
      if (wvalid && wready && !data_done) begin
        data_done = 1'b1;
        wvalid <= 1'b0;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to %03h not accepted", addr));
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        return;
      end
    end
    forever begin
      if (bvalid) begin
        resp = bresp;
        break;
      end
      @(posedge cfg_clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to %03h not answered", addr));
        return;
      end
    end
    @(posedge cfg_clk);
    accesses++;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    write_strobed(addr, data, 4'hf, resp);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    araddr <= addr;
    arvalid <= 1'b1;
    waited = 0;
    data = '0;
    resp = 2'b11;
    forever begin
      @(posedge cfg_clk);
      if (arvalid && arready) begin
        arvalid <= 1'b0;
        accepted_cycle = cycle;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %03h not accepted", addr));
        arvalid <= 1'b0;
        return;
      end
    end
    forever begin
      if (rvalid) begin
        data = rdata;
        resp = rresp;
        break;
      end
      @(posedge cfg_clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %03h not answered", addr));
        return;
      end
    end
    @(posedge cfg_clk);
    accesses++;
  endtask

endmodule
