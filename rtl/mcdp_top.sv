module mcdp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  // AXI4 write address
  input  logic [3:0]    axi_awid,
  input  logic [27:0]   axi_awaddr,
  input  logic [7:0]    axi_awlen,
  input  logic [2:0]    axi_awsize,
  input  logic [1:0]    axi_awburst,
  input  logic          axi_awvalid,
  output logic          axi_awready,

  // AXI4 write data
  input  logic [127:0]  axi_wdata,
  input  logic [15:0]   axi_wstrb,
  input  logic [27:0]   axi_wuser,
  input  logic          axi_wlast,
  input  logic          axi_wvalid,
  output logic          axi_wready,

  // AXI4 write response
  output logic [3:0]    axi_bid,
  output logic [1:0]    axi_bresp,
  output logic          axi_bvalid,
  input  logic          axi_bready,

  // AXI4 read address
  input  logic [3:0]    axi_arid,
  input  logic [27:0]   axi_araddr,
  input  logic [7:0]    axi_arlen,
  input  logic [2:0]    axi_arsize,
  input  logic [1:0]    axi_arburst,
  input  logic          axi_arvalid,
  output logic          axi_arready,

  // AXI4 read data
  output logic [3:0]    axi_rid,
  output logic [127:0]  axi_rdata,
  output logic [27:0]   axi_ruser,
  output logic [1:0]    axi_rresp,
  output logic          axi_rlast,
  output logic          axi_rvalid,
  input  logic          axi_rready,

  // AXI4-Lite registers, on cfg_clk
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  output logic [1:0]    axil_bresp,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  input  logic [11:0]   axil_araddr,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic         irq,

  // DFI channel 0
  output logic [12:0]   dfi0_address,
  output logic [1:0]    dfi0_bank,
  output logic          dfi0_cs_n,
  output logic          dfi0_ras_n,
  output logic          dfi0_cas_n,
  output logic          dfi0_we_n,
  output logic          dfi0_cke,
  output logic [47:0]   dfi0_wrdata,
  output logic          dfi0_wrdata_en,
  output logic          dfi0_rddata_en,
  input  logic [47:0]   dfi0_rddata,
  input  logic          dfi0_rddata_valid,
  output logic          dfi0_init_start,
  input  logic          dfi0_init_complete,

  // DFI channel 1
  output logic [12:0]   dfi1_address,
  output logic [1:0]    dfi1_bank,
  output logic          dfi1_cs_n,
  output logic          dfi1_ras_n,
  output logic          dfi1_cas_n,
  output logic          dfi1_we_n,
  output logic          dfi1_cke,
  output logic [47:0]   dfi1_wrdata,
  output logic          dfi1_wrdata_en,
  output logic          dfi1_rddata_en,
  input  logic [47:0]   dfi1_rddata,
  input  logic          dfi1_rddata_valid,
  output logic          dfi1_init_start,
  input  logic          dfi1_init_complete,

  // DFI channel 2
  output logic [12:0]   dfi2_address,
  output logic [1:0]    dfi2_bank,
  output logic          dfi2_cs_n,
  output logic          dfi2_ras_n,
  output logic          dfi2_cas_n,
  output logic          dfi2_we_n,
  output logic          dfi2_cke,
  output logic [47:0]   dfi2_wrdata,
  output logic          dfi2_wrdata_en,
  output logic          dfi2_rddata_en,
  input  logic [47:0]   dfi2_rddata,
  input  logic          dfi2_rddata_valid,
  output logic          dfi2_init_start,
  input  logic          dfi2_init_complete,

  // DFI channel 3
  output logic [12:0]   dfi3_address,
  output logic [1:0]    dfi3_bank,
  output logic          dfi3_cs_n,
  output logic          dfi3_ras_n,
  output logic          dfi3_cas_n,
  output logic          dfi3_we_n,
  output logic          dfi3_cke,
  output logic [47:0]   dfi3_wrdata,
  output logic          dfi3_wrdata_en,
  output logic          dfi3_rddata_en,
  input  logic [47:0]   dfi3_rddata,
  input  logic          dfi3_rddata_valid,
  output logic          dfi3_init_start,
  input  logic          dfi3_init_complete
);

endmodule
