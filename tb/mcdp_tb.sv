// Top-level testbench of the MCDP; the run is picked by +test=NAME
module mcdp_tb;

  import mcdp_ref_pkg::*;
  import mcdp_tb_pkg::*;
  import mcdp_ddr_pkg::*;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TIMING0 = 12'h010;
  localparam logic [11:0] REG_TIMING1 = 12'h014;
  localparam logic [11:0] REG_REFRESH = 12'h018;
  localparam logic [11:0] REG_DCMD = 12'h020;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h030;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h034;
  localparam logic [11:0] REG_ERRLOG_STATUS = 12'h040;
  localparam logic [11:0] REG_ERRLOG_INFO = 12'h044;
  localparam logic [11:0] REG_ERRLOG_ADDR = 12'h048;
  localparam logic [11:0] REG_ERRLOG_POP = 12'h04C;
  localparam logic [11:0] REG_CORR_COUNT = 12'h050;
  localparam logic [11:0] REG_UNCORR_COUNT = 12'h054;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h060;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h064;

  localparam logic [31:0] ID_VALUE = 32'h4D434450;
  localparam logic [31:0] TIMING0_RESET = 32'h02090633;
  localparam logic [31:0] TIMING1_RESET = 32'h02120A12;
  localparam logic [31:0] REFRESH_RESET = 32'h00000410;
  localparam int QUIET_CYCLES = 64;

  // clocks and resets

  real period_ns = 7.5;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  string test_name = "";

  // cfg_clk toggles on every clk rising edge, so it rises with every other one
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // every posedge process sees the same count
  always @(negedge clk) begin
    cycle = cycle + 1;
  end

  // design, bus masters and DRAM channels

  logic [3:0]   axi_awid;
  logic [27:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic [27:0]  axi_wuser;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [27:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [27:0]  axi_ruser;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic         irq;
  logic [9:0]   scan_out;

  logic [12:0]  dfi_address [4];
  logic [1:0]   dfi_bank [4];
  logic         dfi_cs_n [4];
  logic         dfi_ras_n [4];
  logic         dfi_cas_n [4];
  logic         dfi_we_n [4];
  logic         dfi_cke [4];
  logic [47:0]  dfi_wrdata [4];
  logic         dfi_wrdata_en [4];
  logic         dfi_rddata_en [4];
  logic [47:0]  dfi_rddata [4];
  logic         dfi_rddata_valid [4];
  logic         dfi_init_start [4];
  logic         dfi_init_complete [4];

  mcdp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(10'h000),
    .scan_out(scan_out),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wuser(axi_wuser),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_ruser(axi_ruser),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .irq(irq),
    .dfi0_address(dfi_address[0]),
    .dfi0_bank(dfi_bank[0]),
    .dfi0_cs_n(dfi_cs_n[0]),
    .dfi0_ras_n(dfi_ras_n[0]),
    .dfi0_cas_n(dfi_cas_n[0]),
    .dfi0_we_n(dfi_we_n[0]),
    .dfi0_cke(dfi_cke[0]),
    .dfi0_wrdata(dfi_wrdata[0]),
    .dfi0_wrdata_en(dfi_wrdata_en[0]),
    .dfi0_rddata_en(dfi_rddata_en[0]),
    .dfi0_rddata(dfi_rddata[0]),
    .dfi0_rddata_valid(dfi_rddata_valid[0]),
    .dfi0_init_start(dfi_init_start[0]),
    .dfi0_init_complete(dfi_init_complete[0]),
    .dfi1_address(dfi_address[1]),
    .dfi1_bank(dfi_bank[1]),
    .dfi1_cs_n(dfi_cs_n[1]),
    .dfi1_ras_n(dfi_ras_n[1]),
    .dfi1_cas_n(dfi_cas_n[1]),
    .dfi1_we_n(dfi_we_n[1]),
    .dfi1_cke(dfi_cke[1]),
    .dfi1_wrdata(dfi_wrdata[1]),
    .dfi1_wrdata_en(dfi_wrdata_en[1]),
    .dfi1_rddata_en(dfi_rddata_en[1]),
    .dfi1_rddata(dfi_rddata[1]),
    .dfi1_rddata_valid(dfi_rddata_valid[1]),
    .dfi1_init_start(dfi_init_start[1]),
    .dfi1_init_complete(dfi_init_complete[1]),
    .dfi2_address(dfi_address[2]),
    .dfi2_bank(dfi_bank[2]),
    .dfi2_cs_n(dfi_cs_n[2]),
    .dfi2_ras_n(dfi_ras_n[2]),
    .dfi2_cas_n(dfi_cas_n[2]),
    .dfi2_we_n(dfi_we_n[2]),
    .dfi2_cke(dfi_cke[2]),
    .dfi2_wrdata(dfi_wrdata[2]),
    .dfi2_wrdata_en(dfi_wrdata_en[2]),
    .dfi2_rddata_en(dfi_rddata_en[2]),
    .dfi2_rddata(dfi_rddata[2]),
    .dfi2_rddata_valid(dfi_rddata_valid[2]),
    .dfi2_init_start(dfi_init_start[2]),
    .dfi2_init_complete(dfi_init_complete[2]),
    .dfi3_address(dfi_address[3]),
    .dfi3_bank(dfi_bank[3]),
    .dfi3_cs_n(dfi_cs_n[3]),
    .dfi3_ras_n(dfi_ras_n[3]),
    .dfi3_cas_n(dfi_cas_n[3]),
    .dfi3_we_n(dfi_we_n[3]),
    .dfi3_cke(dfi_cke[3]),
    .dfi3_wrdata(dfi_wrdata[3]),
    .dfi3_wrdata_en(dfi_wrdata_en[3]),
    .dfi3_rddata_en(dfi_rddata_en[3]),
    .dfi3_rddata(dfi_rddata[3]),
    .dfi3_rddata_valid(dfi_rddata_valid[3]),
    .dfi3_init_start(dfi_init_start[3]),
    .dfi3_init_complete(dfi_init_complete[3])
  );

  mcdp_axi_master u_axi (
    .clk(clk),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wuser(axi_wuser),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .ruser(axi_ruser),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  mcdp_axi_lite_master u_regs (
    .cfg_clk(cfg_clk),
    .awaddr(axil_awaddr),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .wvalid(axil_wvalid),
    .wready(axil_wready),
    .bresp(axil_bresp),
    .bvalid(axil_bvalid),
    .bready(axil_bready),
    .araddr(axil_araddr),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .rdata(axil_rdata),
    .rresp(axil_rresp),
    .rvalid(axil_rvalid),
    .rready(axil_rready)
  );

  // The PHYs get their clock once the controller has been through reset,
  // since its DFI outputs mean nothing before the reset has reached them.
  logic phy_clk_enable = 1'b0;
  logic phy_clk;

  assign phy_clk = clk & phy_clk_enable;

  for (genvar c = 0; c < 4; c++) begin : g_phy
    mcdp_phy_model u_phy (
      .clk(phy_clk),
      .dfi_address(dfi_address[c]),
      .dfi_bank(dfi_bank[c]),
      .dfi_cs_n(dfi_cs_n[c]),
      .dfi_ras_n(dfi_ras_n[c]),
      .dfi_cas_n(dfi_cas_n[c]),
      .dfi_we_n(dfi_we_n[c]),
      .dfi_cke(dfi_cke[c]),
      .dfi_wrdata(dfi_wrdata[c]),
      .dfi_wrdata_en(dfi_wrdata_en[c]),
      .dfi_rddata_en(dfi_rddata_en[c]),
      .dfi_rddata(dfi_rddata[c]),
      .dfi_rddata_valid(dfi_rddata_valid[c]),
      .dfi_init_start(dfi_init_start[c]),
      .dfi_init_complete(dfi_init_complete[c])
    );
  end

  // DRAM backdoor, by channel

  function automatic logic [47:0] dram_peek(input logic [25:0] word_addr);
    case (word_addr[3:2])
      2'd0: return g_phy[0].u_phy.peek(word_addr[25:4], word_addr[1:0]);
      2'd1: return g_phy[1].u_phy.peek(word_addr[25:4], word_addr[1:0]);
      2'd2: return g_phy[2].u_phy.peek(word_addr[25:4], word_addr[1:0]);
      default: return g_phy[3].u_phy.peek(word_addr[25:4], word_addr[1:0]);
    endcase
  endfunction

  // places a stored word in the DRAM and in the model
  function automatic void dram_place(input logic [25:0] word_addr, input logic [47:0] raw);
    case (word_addr[3:2])
      2'd0: g_phy[0].u_phy.poke(word_addr[25:4], word_addr[1:0], raw);
      2'd1: g_phy[1].u_phy.poke(word_addr[25:4], word_addr[1:0], raw);
      2'd2: g_phy[2].u_phy.poke(word_addr[25:4], word_addr[1:0], raw);
      default: g_phy[3].u_phy.poke(word_addr[25:4], word_addr[1:0], raw);
    endcase
    word_place(word_addr, raw);
  endfunction

  // a stored bit error, in the DRAM and in the model
  function automatic void dram_flip(input logic [25:0] word_addr, input logic [47:0] mask);
    case (word_addr[3:2])
      2'd0: g_phy[0].u_phy.flip(word_addr[25:4], word_addr[1:0], mask);
      2'd1: g_phy[1].u_phy.flip(word_addr[25:4], word_addr[1:0], mask);
      2'd2: g_phy[2].u_phy.flip(word_addr[25:4], word_addr[1:0], mask);
      default: g_phy[3].u_phy.flip(word_addr[25:4], word_addr[1:0], mask);
    endcase
    word_flip(word_addr, mask);
  endfunction

  function automatic void dram_read_fault(input logic [25:0] word_addr, input logic [47:0] mask);
    case (word_addr[3:2])
      2'd0: g_phy[0].u_phy.inject_read_fault(word_addr[25:4], word_addr[1:0], mask);
      2'd1: g_phy[1].u_phy.inject_read_fault(word_addr[25:4], word_addr[1:0], mask);
      2'd2: g_phy[2].u_phy.inject_read_fault(word_addr[25:4], word_addr[1:0], mask);
      default: g_phy[3].u_phy.inject_read_fault(word_addr[25:4], word_addr[1:0], mask);
    endcase
  endfunction

  function automatic void dram_delay_read(input int channel, input int cycles);
    case (channel)
      0: g_phy[0].u_phy.delay_next_read(cycles);
      1: g_phy[1].u_phy.delay_next_read(cycles);
      2: g_phy[2].u_phy.delay_next_read(cycles);
      default: g_phy[3].u_phy.delay_next_read(cycles);
    endcase
  endfunction

  function automatic void dram_refresh_interval(input int cycles);
    g_phy[0].u_phy.set_refresh_interval(cycles);
    g_phy[1].u_phy.set_refresh_interval(cycles);
    g_phy[2].u_phy.set_refresh_interval(cycles);
    g_phy[3].u_phy.set_refresh_interval(cycles);
  endfunction

  // the DRAM models check the timings and latencies that were applied
  function automatic void dram_timings(input logic [31:0] timing0, input logic [31:0] timing1);
    g_phy[0].u_phy.set_timings(int'(timing0[3:0]), int'(timing0[7:4]), int'(timing0[12:8]), int'(timing0[20:16]), int'(timing0[27:24]),
                               int'(timing1[3:0]), int'(timing1[7:4]), int'(timing1[13:8]), int'(timing1[19:16]));
    g_phy[1].u_phy.set_timings(int'(timing0[3:0]), int'(timing0[7:4]), int'(timing0[12:8]), int'(timing0[20:16]), int'(timing0[27:24]),
                               int'(timing1[3:0]), int'(timing1[7:4]), int'(timing1[13:8]), int'(timing1[19:16]));
    g_phy[2].u_phy.set_timings(int'(timing0[3:0]), int'(timing0[7:4]), int'(timing0[12:8]), int'(timing0[20:16]), int'(timing0[27:24]),
                               int'(timing1[3:0]), int'(timing1[7:4]), int'(timing1[13:8]), int'(timing1[19:16]));
    g_phy[3].u_phy.set_timings(int'(timing0[3:0]), int'(timing0[7:4]), int'(timing0[12:8]), int'(timing0[20:16]), int'(timing0[27:24]),
                               int'(timing1[3:0]), int'(timing1[7:4]), int'(timing1[13:8]), int'(timing1[19:16]));
    g_phy[0].u_phy.set_dfi_latency(int'(timing1[23:20]), int'(timing1[27:24]));
    g_phy[1].u_phy.set_dfi_latency(int'(timing1[23:20]), int'(timing1[27:24]));
    g_phy[2].u_phy.set_dfi_latency(int'(timing1[23:20]), int'(timing1[27:24]));
    g_phy[3].u_phy.set_dfi_latency(int'(timing1[23:20]), int'(timing1[27:24]));
  endfunction

  function automatic void dram_read_latency(input int cycles);
    g_phy[0].u_phy.set_read_latency(cycles);
    g_phy[1].u_phy.set_read_latency(cycles);
    g_phy[2].u_phy.set_read_latency(cycles);
    g_phy[3].u_phy.set_read_latency(cycles);
  endfunction

  function automatic int dram_violations();
    return g_phy[0].u_phy.total_violations() + g_phy[1].u_phy.total_violations() +
           g_phy[2].u_phy.total_violations() + g_phy[3].u_phy.total_violations();
  endfunction

  function automatic int dram_returns_pending();
    return g_phy[0].u_phy.returns_pending() + g_phy[1].u_phy.returns_pending() +
           g_phy[2].u_phy.returns_pending() + g_phy[3].u_phy.returns_pending();
  endfunction

  // DFI monitor: commands, tRCD as issued, refresh, read returns

  typedef enum int {
    MON_ACT,
    MON_RD,
    MON_WR,
    MON_REF,
    MON_PREA,
    MON_MRS,
    MON_EMRS,
    MON_OTHER,
    MON_KINDS
  } monitor_kind_e;

  int command_seen [4][MON_KINDS];
  longint act_cycle [4][4];
  logic [12:0] act_row [4][4];
  int trcd_min [4];
  longint ref_cycles [4][$];
  longint mode_cycle [4];
  logic [21:0] read_bursts [4][$];
  int return_word [4];
  logic return_last_valid [4];
  bit data_moved [4];
  int bus_cycles [4];

  // idle data-bus cycles between bursts, at a change of direction or not
  int bus_last [4];
  int bus_gap [4];
  int turnarounds [4];
  int turnaround_idle [4];
  int other_idle [4];

  // read latency: a beat counts when its burst returns while it is the
  // oldest outstanding R beat, so nothing ahead of it holds the R channel
  bit latency_armed = 1'b0;
  longint latency_start = 0;
  int latency_index = -1;
  logic [27:0] latency_addr = '0;
  int latency_max = -1;
  int latency_samples = 0;
  bit latency_rready_low = 1'b0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < MON_KINDS; k++) begin
        command_seen[c][k] = 0;
      end
      for (int b = 0; b < 4; b++) begin
        act_cycle[c][b] = -1000;
        act_row[c][b] = '0;
      end
      trcd_min[c] = 1000;
      return_word[c] = 0;
      return_last_valid[c] = 1'b0;
      data_moved[c] = 1'b0;
      bus_cycles[c] = 0;
      bus_last[c] = 0;
      bus_gap[c] = 0;
      turnarounds[c] = 0;
      turnaround_idle[c] = 0;
      other_idle[c] = 0;
    end
  end

  function automatic void monitor_clear();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < MON_KINDS; k++) begin
        command_seen[c][k] = 0;
      end
      trcd_min[c] = 1000;
      ref_cycles[c].delete();
      data_moved[c] = 1'b0;
      bus_cycles[c] = 0;
      bus_last[c] = 0;
      bus_gap[c] = 0;
      turnarounds[c] = 0;
      turnaround_idle[c] = 0;
      other_idle[c] = 0;
    end
  endfunction

  function automatic void trcd_clear();
    for (int c = 0; c < 4; c++) begin
      trcd_min[c] = 1000;
    end
  endfunction

  function automatic int commands(input int channel, input monitor_kind_e kind);
    return command_seen[channel][kind];
  endfunction

  always @(posedge clk) begin
    logic [3:0] code;
    logic [21:0] burst;
    for (int c = 0; c < 4; c++) begin
      code = {dfi_cs_n[c], dfi_ras_n[c], dfi_cas_n[c], dfi_we_n[c]};
      case (code)
        4'b0011: begin
          command_seen[c][MON_ACT]++;
          act_cycle[c][dfi_bank[c]] = cycle;
          act_row[c][dfi_bank[c]] = dfi_address[c];
        end
        4'b0101, 4'b0100: begin
          command_seen[c][code == 4'b0101 ? MON_RD : MON_WR]++;
          if (cycle - act_cycle[c][dfi_bank[c]] < trcd_min[c]) begin
            trcd_min[c] = int'(cycle - act_cycle[c][dfi_bank[c]]);
          end
          if (code == 4'b0101) begin
            read_bursts[c].push_back({act_row[c][dfi_bank[c]], dfi_address[c][9:3], dfi_bank[c]});
          end
        end
        4'b0001: begin
          command_seen[c][MON_REF]++;
          ref_cycles[c].push_back(cycle);
        end
        4'b0010: command_seen[c][MON_PREA]++;
        4'b0000: begin
          command_seen[c][dfi_bank[c] == 2'd0 ? MON_MRS : MON_EMRS]++;
          mode_cycle[c] = cycle;
        end
        4'b0111, 4'b1111, 4'b1110, 4'b1101, 4'b1100, 4'b1011, 4'b1010, 4'b1001, 4'b1000: begin
        end
        default: command_seen[c][MON_OTHER]++;
      endcase
      if (dfi_wrdata_en[c] || dfi_rddata_en[c]) begin
        data_moved[c] = 1'b1;
        bus_cycles[c]++;
        if (bus_last[c] != 0 && bus_last[c] != (dfi_wrdata_en[c] ? 1 : 2)) begin
          turnarounds[c]++;
          turnaround_idle[c] += bus_gap[c];
        end else if (bus_last[c] != 0) begin
          other_idle[c] += bus_gap[c];
        end
        bus_last[c] = dfi_wrdata_en[c] ? 1 : 2;
        bus_gap[c] = 0;
      end else begin
        bus_gap[c]++;
      end

      // returning bursts, four words each
      if (dfi_rddata_valid[c]) begin
        if (!return_last_valid[c] || return_word[c] == 3) begin
          return_word[c] = 0;
          burst = read_bursts[c].size() != 0 ? read_bursts[c].pop_front() : '0;
          if (u_axi.r_expect.size() != 0 && u_axi.r_expect[0].addr[5:4] == 2'(c) &&
              u_axi.r_expect[0].addr[27:6] == burst && !axi_rvalid) begin
            latency_armed = 1'b1;
            latency_start = cycle;
            latency_index = u_axi.r_expect[0].index;
            latency_addr = u_axi.r_expect[0].addr;
            latency_rready_low = 1'b0;
          end
        end else begin
          return_word[c]++;
        end
      end
      return_last_valid[c] = dfi_rddata_valid[c];
    end

    // first cycle of rvalid for the armed beat
    if (latency_armed && !axi_rready) begin
      latency_rready_low = 1'b1;
    end
    if (latency_armed && axi_rvalid) begin
      latency_armed = 1'b0;
      if (u_axi.r_expect.size() != 0 && u_axi.r_expect[0].index == latency_index &&
          u_axi.r_expect[0].addr == latency_addr && !latency_rready_low) begin
        latency_samples++;
        if (int'(cycle - latency_start) > latency_max) begin
          latency_max = int'(cycle - latency_start);
        end
      end
    end
  end

  // readiness checks around resets

  // AXI4 readies must stay low from the synchronized core reset until the
  // quiet window after release has passed
  bit core_ready_check = 1'b0;
  bit cfg_ready_check = 1'b0;
  longint cfg_released = 0;
  longint first_axi_ready = -1;
  longint first_axi_handshake = -1;

  always @(posedge clk) begin
    if (core_ready_check && (axi_awready || axi_wready || axi_arready)) begin
      fail("AXI4 ready high during a core reset or its quiet window");
      core_ready_check = 1'b0;
    end
    if (core_ready_check && (axi_bvalid || axi_rvalid)) begin
      fail("AXI4 response during a core reset");
      core_ready_check = 1'b0;
    end
    if (first_axi_ready < 0 && (axi_awready || axi_arready)) begin
      first_axi_ready = cycle;
    end
    if (first_axi_handshake < 0 && ((axi_awvalid && axi_awready) || (axi_arvalid && axi_arready))) begin
      first_axi_handshake = cycle;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_ready_check && (axil_awready || axil_wready || axil_arready)) begin
      fail("AXI4-Lite ready high during a configuration reset");
      cfg_ready_check = 1'b0;
    end
  end

  // A channel is not idle before the PREA that follows every reset, so
  // STATUS must not report it idle then. A read taken shortly after the
  // reset pin falls may still show the state from before, so only reads
  // accepted 12 cycles or more after it count.
  localparam int STATUS_RESET_MARGIN = 12;
  bit reset_prea_seen [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint reset_fell = 0;
  logic rst_n_seen = 1'b1;
  bit status_read = 1'b0;
  longint status_read_accepted = 0;

  always @(posedge clk) begin
    if (rst_n_seen && !rst_n) begin
      reset_fell = cycle;
    end
    rst_n_seen = rst_n;
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        reset_prea_seen[c] = 1'b0;
      end else if ({dfi_cs_n[c], dfi_ras_n[c], dfi_cas_n[c], dfi_we_n[c]} == 4'b0010 && dfi_address[c][10]) begin
        reset_prea_seen[c] = 1'b1;
      end
    end
  end

  // The first command of each channel after a core reset must be a PREA of
  // every bank, whether the reset came in traffic or after a long idle
  // spell with every clock gate closed.
  bit first_command_due [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        first_command_due[c] = 1'b1;
      end else if (first_command_due[c] && dfi_cs_n[c] === 1'b0) begin
        if ({dfi_ras_n[c], dfi_cas_n[c], dfi_we_n[c]} != 3'b010 || !dfi_address[c][10]) begin
          fail($sformatf("channel %0d: first command after reset is %b with A10 %b, not PREA of every bank",
                         c, {dfi_cs_n[c], dfi_ras_n[c], dfi_cas_n[c], dfi_we_n[c]}, dfi_address[c][10]));
        end
        first_command_due[c] = 1'b0;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (axil_arvalid && axil_arready) begin
      status_read = axil_araddr == REG_STATUS;
      status_read_accepted = cycle;
    end
    if (axil_rvalid && axil_rready && status_read && axil_rresp == RESP_OKAY &&
        status_read_accepted >= reset_fell + STATUS_RESET_MARGIN) begin
      for (int c = 0; c < 4; c++) begin
        if (axil_rdata[4 + c] && !reset_prea_seen[c]) begin
          fail($sformatf("STATUS %08h shows channel %0d idle before its PREA after reset", axil_rdata, c));
        end
      end
    end
  end

  // random numbers that no reseed of the simulator moves

  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [127:0] random_beat();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // beats and requests

  function automatic logic [27:0] block_addr(input int block);
    return 28'(block) << 4;
  endfunction

  function automatic logic [25:0] block_word(input int block, input int lane);
    return 26'(block) << 2 | 26'(lane);
  endfunction

  // checks that a correct master sends with a beat
  function automatic logic [27:0] good_user(input logic [27:0] addr, input logic [127:0] data);
    logic [27:0] user;
    for (int k = 0; k < 4; k++) begin
      user[7 * k +: 7] = lane_user(data[32 * k +: 32], word_addr_of(addr, k));
    end
    return user;
  endfunction

  function automatic int write_one(
    input logic [3:0] id,
    input logic [27:0] addr,
    input logic [127:0] data,
    input logic [15:0] strobe,
    input logic [27:0] user
  );
    logic [127:0] data_list [$];
    logic [15:0] strobe_list [$];
    logic [27:0] user_list [$];
    data_list.push_back(data);
    strobe_list.push_back(strobe);
    user_list.push_back(user);
    return u_axi.write(id, addr, 8'd0, 3'd4, 2'b01, data_list, strobe_list, user_list);
  endfunction

  function automatic int write_full(input logic [3:0] id, input logic [27:0] addr);
    logic [127:0] data;
    data = random_beat();
    return write_one(id, addr, data, 16'hffff, good_user(addr, data));
  endfunction

  function automatic int write_partial(input logic [3:0] id, input logic [27:0] addr, input logic [15:0] strobe);
    logic [127:0] data;
    data = random_beat();
    return write_one(id, addr, data, strobe, good_user(addr, data));
  endfunction

  // INCR burst of full beats with correct checks
  function automatic int write_incr(input logic [3:0] id, input logic [27:0] addr, input int beats);
    logic [127:0] data_list [$];
    logic [15:0] strobe_list [$];
    logic [27:0] user_list [$];
    logic [127:0] data;
    for (int beat = 0; beat < beats; beat++) begin
      data = random_beat();
      data_list.push_back(data);
      strobe_list.push_back(16'hffff);
      user_list.push_back(good_user(addr + 28'(16 * beat), data));
    end
    return u_axi.write(id, addr, 8'(beats - 1), 3'd4, 2'b01, data_list, strobe_list, user_list);
  endfunction

  // narrow INCR burst of 32-bit beats, each strobing its own lane
  function automatic int write_narrow(input logic [3:0] id, input logic [27:0] addr, input int beats);
    logic [127:0] data_list [$];
    logic [15:0] strobe_list [$];
    logic [27:0] user_list [$];
    logic [127:0] data;
    logic [27:0] this_addr;
    for (int beat = 0; beat < beats; beat++) begin
      this_addr = beat_addr(addr, 8'(beats - 1), 3'd2, 2'b01, beat);
      data = random_beat();
      data_list.push_back(data);
      strobe_list.push_back(beat_strobe(addr, 3'd2, 2'b01, beat, this_addr));
      user_list.push_back(good_user(this_addr, data));
    end
    return u_axi.write(id, addr, 8'(beats - 1), 3'd2, 2'b01, data_list, strobe_list, user_list);
  endfunction

  function automatic int read_one(input logic [3:0] id, input logic [27:0] addr);
    return u_axi.read(id, addr, 8'd0, 3'd4, 2'b01);
  endfunction

  // clean random contents in DRAM and model
  function automatic void backdoor_fill(input int first_block, input int blocks);
    logic [31:0] data;
    for (int block = first_block; block < first_block + blocks; block++) begin
      for (int k = 0; k < 4; k++) begin
        data = random32();
        dram_place(block_word(block, k), rs_encode(data));
      end
    end
  endfunction

  // DRAM contents of a range against the model. A B only says that the
  // channel has taken the write, so the channels must be idle first.
  task automatic dram_check(input int first_block, input int blocks);
    string mismatch;
    logic [25:0] word_addr;
    reg_poll(REG_STATUS, 32'h0f0, 32'h0f0, 400, "channels idle before a DRAM check");
    for (int block = first_block; block < first_block + blocks; block++) begin
      for (int k = 0; k < 4; k++) begin
        word_addr = block_word(block, k);
        mismatch = dram_compare(word_addr, dram_peek(word_addr));
        if (mismatch != "") begin
          fail(mismatch);
        end
      end
    end
  endtask

  // waiting

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (!u_axi.quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d B and %0d R beats outstanding",
                       limit, u_axi.b_expect.size(), u_axi.r_expect.size()));
        return;
      end
    end
  endtask

  task automatic wait_write_done(input int index, input int limit);
    int waited;
    waited = 0;
    while (u_axi.b_done <= index) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no B for write %0d in %0d cycles", index, limit));
        return;
      end
    end
  endtask

  // registers

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    u_regs.write(addr, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("register write %03h = %08h answered %0d", addr, data, resp));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    u_regs.read(addr, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("register read %03h answered %0d", addr, resp));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
    end
  endtask

  task automatic reg_expect_error(input logic [11:0] addr, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    u_regs.read(addr, data, resp);
    if (resp != RESP_SLVERR || data != 32'h0) begin
      fail($sformatf("%s: read of %03h answered %0d with %08h, expected SLVERR and 0", what, addr, resp, data));
    end
  endtask

  task automatic reg_poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    for (int n = 0; n < limit; n++) begin
      u_regs.read(addr, data, resp);
      if (resp == RESP_OKAY && (data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("%s: register %03h still %08h after %0d reads", what, addr, data, limit));
  endtask

  // a DRAM command, retried while the previous one is busy
  task automatic dram_command(input logic [31:0] value);
    logic [1:0] resp;
    for (int attempt = 0; attempt < 50; attempt++) begin
      u_regs.write(REG_DCMD, value, resp);
      if (resp == RESP_OKAY) begin
        reg_poll(REG_DCMD, 32'h8000_0000, 32'h0, 200, "DRAM command busy");
        return;
      end
    end
    fail($sformatf("DCMD %08h refused 50 times", value));
  endtask

  task automatic apply_settings(input logic ref_en);
    reg_write(REG_CTRL, {30'h0, 1'b1, ref_en});
    reg_poll(REG_CTRL, 32'h2, 32'h0, 400, "APPLY pending");
  endtask

  // Both resets start high and then fall, so that every asynchronous reset
  // sees an edge whatever state the registers start in. The partitions'
  // reset is the bridge's released register, which may power up low and
  // then never falls, so a simulator would never apply the reset to
  // registers behind a closed gate. test_mode hands that reset to the pin
  // until the synchronizers are full of zeros, and the release then takes
  // the functional path.
  task automatic power_on_reset();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    test_mode = 1'b1;
    wait_cycles(8);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    test_mode = 1'b0;
    phy_clk_enable = 1'b1;
    wait_cycles(2);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    u_axi.armed = 1'b1;
  endtask

  // Reset of both domains, then DRAM initialization by DRAM commands and
  // refresh on, with the settings given.
  task automatic start(input logic [31:0] timing0, input logic [31:0] timing1, input logic [31:0] refresh);
    power_on_reset();
    reg_poll(REG_STATUS, 32'h10f, 32'h00f, 200, "core ready and PHY init complete");
    dram_command(32'h00000F03);
    dram_command(32'h00000F12);
    dram_command(32'h01230F01);
    dram_command(32'h00000F03);
    dram_command(32'h00000F04);
    dram_command(32'h00000F04);
    dram_command(32'h00230F01);

    // DLL lock time of the DDR part after its reset
    wait_cycles(200);
    if (timing0 != TIMING0_RESET) begin
      reg_write(REG_TIMING0, timing0);
    end
    if (timing1 != TIMING1_RESET) begin
      reg_write(REG_TIMING1, timing1);
    end
    if (refresh != REFRESH_RESET) begin
      reg_write(REG_REFRESH, refresh);
    end
    dram_refresh_interval(int'(refresh[15:0]));
    apply_settings(1'b1);
    dram_timings(timing0, timing1);
    reg_expect(REG_CTRL, 32'h3, 32'h1, "REF_EN after apply");
    note($sformatf("DRAM initialized, refresh on every %0d cycles", refresh[15:0]));
  endtask

  task automatic start_default();
    start(TIMING0_RESET, TIMING1_RESET, REFRESH_RESET);
  endtask

  // error log

  function automatic bit same_event(input error_event_t a, input error_event_t b);
    return a.source == b.source && a.kind == b.kind && a.addr == b.addr && a.syndrome == b.syndrome;
  endfunction

  function automatic string event_text(input error_event_t item);
    return $sformatf("source %0d kind %0d addr %07h syndrome %04h", item.source, item.kind, item.addr, item.syndrome);
  endfunction

  // Pops every entry and matches it against the expected events, in any
  // order across sources.
  task automatic errlog_check(input string what);
    logic [31:0] status;
    logic [31:0] info;
    logic [31:0] addr;
    error_event_t seen;
    bit matched;
    int entries;
    reg_read(REG_ERRLOG_STATUS, status);
    entries = int'(status[4:0]);
    if (status[8]) begin
      fail($sformatf("%s: error log overflow", what));
    end
    if (entries != expected_events.size()) begin
      fail($sformatf("%s: error log holds %0d entries, expected %0d", what, entries, expected_events.size()));
    end
    for (int n = 0; n < entries; n++) begin
      reg_read(REG_ERRLOG_INFO, info);
      reg_read(REG_ERRLOG_ADDR, addr);
      reg_write(REG_ERRLOG_POP, 32'h1);
      seen.source = info[2:0];
      seen.kind = info[6:4];
      seen.syndrome = info[31:16];
      seen.addr = addr[27:0];
      matched = 1'b0;
      foreach (expected_events[i]) begin
        if (!matched && same_event(seen, expected_events[i])) begin
          expected_events.delete(i);
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("%s: unexpected log entry %s", what, event_text(seen)));
      end
    end
    foreach (expected_events[i]) begin
      fail($sformatf("%s: missing log entry %s", what, event_text(expected_events[i])));
    end
    expected_events.delete();
    reg_expect(REG_ERRLOG_STATUS, 32'h11f, 32'h0, {what, ", log empty after pops"});
  endtask

  function automatic int count_kinds(input bit corrected);
    int total;
    total = 0;
    foreach (expected_events[i]) begin
      if ((expected_events[i].kind inside {KIND_WRITE_CORR, KIND_READ_CORR, KIND_MERGE_CORR}) == corrected) begin
        total++;
      end
    end
    return total;
  endfunction

  // clears the log and the counters, so that a step starts empty
  task automatic errlog_clear();
    logic [31:0] status;
    reg_read(REG_ERRLOG_STATUS, status);
    for (int n = 0; n < int'(status[4:0]); n++) begin
      reg_write(REG_ERRLOG_POP, 32'h1);
    end
    reg_write(REG_ERRLOG_POP, 32'h2);
    reg_write(REG_CORR_COUNT, 32'h0);
    reg_write(REG_UNCORR_COUNT, 32'h0);
    expected_events.delete();
  endtask

  // traffic

  // Picks a block in the region on one of the given channels, aligned to the
  // burst, that no outstanding request makes unsafe to use.
  function automatic int pick_block(input int first_block, input int blocks, input logic [3:0] channels,
                                    input int beats, input bit for_write);
    int block;
    int channel;
    bit busy;
    for (int attempt = 0; attempt < 8; attempt++) begin
      block = first_block + random_below(blocks);
      if (beats > 1) begin
        block = block - (block % 256 + beats > 256 ? beats : 0);
      end else begin
        do begin
          channel = random_below(4);
        end while (!channels[channel]);
        block = (block & ~3) | channel;
      end
      busy = 1'b0;
      for (int beat = 0; beat < beats; beat++) begin
        if (u_axi.block_busy(block_addr(block + beat), for_write)) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        return block;
      end
    end
    return -1;
  endfunction

  int traffic_writes = 0;
  int traffic_reads = 0;
  bit traffic_stop = 1'b0;

  // The fixed mix: writes and reads alternate one for one, one write in four
  // is partial, and multi-beat INCR bursts are used when every channel is in.
  task automatic traffic(input int cycles, input logic [3:0] channels, input int first_block, input int blocks);
    int block;
    int beats;
    int kind;
    int lane;
    logic [3:0] id;
    for (int n = 0; n < cycles && !traffic_stop; n++) begin
      @(posedge clk);
      if (u_axi.aw_queue.size() < 3 && u_axi.b_expect.size() < 48 && traffic_writes <= traffic_reads) begin
        kind = traffic_writes % 4;
        beats = (channels == 4'hf && kind != 3) ? (1 << random_below(3)) : 1;
        block = pick_block(first_block, blocks, channels, beats, 1'b1);
        id = 4'(random_below(16));
        if (block >= 0) begin
          if (kind == 3 && random_below(2) == 0) begin
            lane = random_below(4);
            void'(write_narrow(id, block_addr(block) + 28'(4 * lane), 1 + random_below(4 - lane)));
          end else if (kind == 3) begin
            void'(write_partial(id, block_addr(block), 16'(1 + random_below(16'hfffe))));
          end else begin
            void'(write_incr(id, block_addr(block), beats));
          end
          traffic_writes++;
        end
      end
      if (u_axi.ar_queue.size() < 3 && u_axi.r_expect.size() < 64 && traffic_reads <= traffic_writes) begin
        beats = (channels == 4'hf) ? (1 << random_below(3)) : 1;
        block = pick_block(first_block, blocks, channels, beats, 1'b0);
        if (block >= 0) begin
          void'(u_axi.read(4'(random_below(16)), block_addr(block), 8'(beats - 1), 3'd4, 2'b01));
          traffic_reads++;
        end
      end
    end
  endtask

  // The same mix on all four channels, as fast as the readies allow. Writes
  // go through consecutive addresses in the lower half of the region and
  // reads in the upper half, so that all four channels get an equal share.
  // Requests reach the channels in AXI order, so an uneven share would hold
  // every channel to the pace of the busiest. W and R beats are counted from
  // cycle fill on.
  task automatic mixed_load(input int cycles, input int first_block, input int blocks, input int fill, output int beats_moved);
    int beats_before;
    int write_block;
    int read_block;
    int beats;
    int kind;
    int lane;
    bit busy;
    write_block = 0;
    read_block = 0;
    beats_before = 0;
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      if (n == fill) begin
        beats_before = u_axi.w_beats + u_axi.r_beats;
      end

      // write, kept within its 4 KB page
      if (u_axi.aw_queue.size() < 3 && traffic_writes <= traffic_reads) begin
        kind = traffic_writes % 4;
        beats = kind == 3 ? 1 : 1 << random_below(3);
        if (write_block % 256 + beats > 256) begin
          beats = 256 - write_block % 256;
        end
        busy = 1'b0;
        for (int beat = 0; beat < beats; beat++) begin
          busy |= u_axi.block_busy(block_addr(first_block + write_block + beat), 1'b1);
        end
        if (!busy) begin
          if (kind == 3 && random_below(2) == 0) begin
            lane = random_below(4);
            void'(write_narrow(4'(random_below(16)), block_addr(first_block + write_block) + 28'(4 * lane),
                               1 + random_below(4 - lane)));
          end else if (kind == 3) begin
            void'(write_partial(4'(random_below(16)), block_addr(first_block + write_block), 16'(1 + random_below(16'hfffe))));
          end else begin
            void'(write_incr(4'(random_below(16)), block_addr(first_block + write_block), beats));
          end
          write_block = (write_block + beats) % (blocks / 2);
          traffic_writes++;
        end
      end

      // read
      if (u_axi.ar_queue.size() < 3 && traffic_reads <= traffic_writes) begin
        beats = 1 << random_below(3);
        if (read_block % 256 + beats > 256) begin
          beats = 256 - read_block % 256;
        end
        busy = 1'b0;
        for (int beat = 0; beat < beats; beat++) begin
          busy |= u_axi.block_busy(block_addr(first_block + blocks / 2 + read_block + beat), 1'b0);
        end
        if (!busy) begin
          void'(u_axi.read(4'(random_below(16)), block_addr(first_block + blocks / 2 + read_block), 8'(beats - 1), 3'd4, 2'b01));
          read_block = (read_block + beats) % (blocks / 2);
          traffic_reads++;
        end
      end
    end
    beats_moved = u_axi.w_beats + u_axi.r_beats - beats_before;
  endtask

  // INCR burst whose every beat is partial
  function automatic int write_incr_partial(input logic [3:0] id, input logic [27:0] addr, input int beats);
    logic [127:0] data_list [$];
    logic [15:0] strobe_list [$];
    logic [27:0] user_list [$];
    logic [127:0] data;
    for (int beat = 0; beat < beats; beat++) begin
      data = random_beat();
      data_list.push_back(data);
      strobe_list.push_back(16'(1 + random_below(16'hfffe)));
      user_list.push_back(good_user(addr + 28'(16 * beat), data));
    end
    return u_axi.write(id, addr, 8'(beats - 1), 3'd4, 2'b01, data_list, strobe_list, user_list);
  endfunction

  // Line rate in long phases, as a DMA engine moves data: a write phase,
  // then a read phase of as many beats on each channel. A write phase opens
  // with its partial beats, one in four, so that their merge reads follow the
  // reads of the phase before. Writes go through the lower half of the
  // region and reads through the upper half, so no read waits on a write. A
  // phase ends once its last address has been taken, so the channels see the
  // two directions in turn. On channel 0 alone every request is one beat.
  bit load_window = 1'b0;

  task automatic phased_load(input int cycles, input logic [3:0] channels, input int phase_beats,
                             input int first_block, input int blocks);
    bit writing;
    bit all_channels;
    int issued;
    int write_block;
    int read_block;
    int half;
    all_channels = channels == 4'hf;
    writing = 1'b1;
    issued = 0;
    write_block = 0;
    read_block = 0;
    half = blocks / 2;
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);

      // write phase
      if (writing && issued < phase_beats && u_axi.aw_queue.size() < 3 && u_axi.w_queue.size() < 48) begin
        if (all_channels && issued < phase_beats / 4) begin
          void'(write_incr_partial(4'(random_below(16)), block_addr(first_block + write_block), 4));
          write_block += 4;
          issued += 4;
        end else if (all_channels) begin
          void'(write_incr(4'(random_below(16)), block_addr(first_block + write_block), 16));
          write_block += 16;
          issued += 16;
        end else if (issued < phase_beats / 4) begin
          void'(write_partial(4'(random_below(16)), block_addr(first_block + write_block), 16'(1 + random_below(16'hfffe))));
          write_block += 4;
          issued++;
        end else begin
          void'(write_full(4'(random_below(16)), block_addr(first_block + write_block)));
          write_block += 4;
          issued++;
        end
        write_block %= half;
      end else if (writing && issued >= phase_beats && u_axi.aw_queue.size() == 0) begin
        writing = 1'b0;
        issued = 0;
      end

      // read phase
      if (!writing && issued < phase_beats && u_axi.ar_queue.size() < 3 && u_axi.r_expect.size() < 192) begin
        if (all_channels) begin
          void'(u_axi.read(4'(random_below(16)), block_addr(first_block + half + read_block), 8'd15, 3'd4, 2'b01));
          read_block += 16;
          issued += 16;
        end else begin
          void'(read_one(4'(random_below(16)), block_addr(first_block + half + read_block)));
          read_block += 4;
          issued++;
        end
        read_block %= half;
      end else if (!writing && issued >= phase_beats && u_axi.ar_queue.size() == 0) begin
        writing = 1'b1;
        issued = 0;
      end
    end
  endtask

  // Runs phased_load and measures it over a window that opens once eight
  // refreshes are owed, as the stream runs do, so that refresh is paid at
  // its steady rate inside it.
  localparam int LOAD_WARMUP = 8 * 1040 + 600;
  localparam int LOAD_WINDOW = 4 * 1040;

  task automatic measured_load(input string name, input logic [3:0] channels, input int phase_beats);
    int beats_before;
    int beats;
    longint from_ns;
    longint to_ns;
    int lowest;
    monitor_clear();
    u_axi.aw_stalls = 0;
    u_axi.ar_stalls = 0;
    fork
      phased_load(LOAD_WARMUP + LOAD_WINDOW, channels, phase_beats, 0, 4096);
      begin
        wait_cycles(LOAD_WARMUP);
        monitor_clear();
        beats_before = u_axi.w_beats + u_axi.r_beats;
        from_ns = longint'($time);
        load_window = 1'b1;
        wait_cycles(LOAD_WINDOW);
        load_window = 1'b0;
        to_ns = longint'($time);
        beats = u_axi.w_beats + u_axi.r_beats - beats_before;
      end
    join
    lowest = LOAD_WINDOW;
    for (int c = 0; c < 4; c++) begin
      if (channels[c]) begin
        note($sformatf("%s: channel %0d data bus busy in %0d of %0d cycles, %0d RD, %0d WR, %0d REF, %0d turnarounds with %0d idle cycles, %0d other idle cycles",
                       name, c, bus_cycles[c], LOAD_WINDOW, commands(c, MON_RD), commands(c, MON_WR), commands(c, MON_REF),
                       turnarounds[c], turnaround_idle[c], other_idle[c]));
        if (bus_cycles[c] < lowest) begin
          lowest = bus_cycles[c];
        end
        // A channel that puts refresh off inside the window shows more than
        // its steady occupancy. The window spans exactly four intervals, so
        // a channel that keeps up issues at least four REF in it.
        if (commands(c, MON_REF) < 4) begin
          fail($sformatf("%s: channel %0d issued %0d REF in the window of %0d cycles", name, c, commands(c, MON_REF), LOAD_WINDOW));
        end
      end
    end
    note($sformatf("%s: %0d W and R beats in %0d cycles; over the whole load AW waited for AWREADY in %0d and AR for ARREADY in %0d cycles",
                   name, beats, LOAD_WINDOW, u_axi.aw_stalls, u_axi.ar_stalls));
    $display("FIGURE %s_from_ns %0d", name, from_ns);
    $display("FIGURE %s_to_ns %0d", name, to_ns);
    $display("FIGURE %s_occupancy_pct %0.1f", name, 100.0 * lowest / LOAD_WINDOW);
    $display("FIGURE %s_beats_per_kcycle %0d", name, beats * 1000 / LOAD_WINDOW);
  endtask

  // runs

  // full load, the mixed traffic, then single reads for the uncontended latency
  task automatic run_workload();
    localparam int CYCLES = 4000;
    localparam int FILL = 400;
    int block;
    int beats_in_window;
    start_default();
    backdoor_fill(0, 4096);
    monitor_clear();
    measured_load("full_load", 4'hf, 256);
    wait_quiet(4000);

    // the mixed traffic of short bursts
    u_axi.aw_stalls = 0;
    u_axi.ar_stalls = 0;
    monitor_clear();
    mixed_load(CYCLES, 0, 4096, FILL, beats_in_window);
    note($sformatf("mixed: %0d writes and %0d reads issued",
                   traffic_writes, traffic_reads));
    note($sformatf("mixed: DFI data bus busy in %0d, %0d, %0d and %0d of %0d cycles, channel 0 with %0d turnarounds",
                   bus_cycles[0], bus_cycles[1], bus_cycles[2], bus_cycles[3], CYCLES, turnarounds[0]));
    note($sformatf("mixed: AW waited for AWREADY in %0d and AR for ARREADY in %0d of %0d cycles",
                   u_axi.aw_stalls, u_axi.ar_stalls, CYCLES));
    note($sformatf("mixed: %0d W and R beats in the last %0d cycles", beats_in_window, CYCLES - FILL));
    $display("FIGURE mixed_beats_per_kcycle %0d", beats_in_window * 1000 / (CYCLES - FILL));
    wait_quiet(4000);

    for (int n = 0; n < 16; n++) begin
      block = random_below(4096);
      void'(read_one(4'(n), block_addr(block)));
      wait_quiet(200);
    end
    dram_check(0, 4096);
    if (latency_samples == 0) begin
      fail("no uncontended read was measured");
    end
    note($sformatf("read latency: %0d uncontended samples", latency_samples));
    $display("FIGURE read_latency_cycles %0d", latency_max);
    if (latency_max > 12) begin
      fail($sformatf("uncontended read latency %0d cycles, limit 12", latency_max));
    end
  endtask

  // Full-strobe INCR stream on every channel, beats per 1,000 cycles. A
  // channel may put off up to eight refreshes while traffic flows, so the
  // window opens once eight are owed and every later one must be paid.
  task automatic run_stream();
    localparam int WARMUP = 8 * 1040 + 600;
    localparam int WINDOW = 4 * 1040;
    int next_block;
    int beats_before;
    int beats_in_window;
    longint window_start;
    int refreshes;
    start_default();
    next_block = 0;
    monitor_clear();
    window_start = -1;
    beats_before = 0;
    for (int n = 0; n < WARMUP + WINDOW; n++) begin
      @(posedge clk);
      if (n == WARMUP) begin
        window_start = cycle;
        beats_before = u_axi.w_beats;
        monitor_clear();
      end
      while (u_axi.aw_queue.size() < 2 && u_axi.w_queue.size() < 48) begin
        void'(write_incr(4'(next_block % 16), block_addr(next_block), 16));
        next_block = (next_block + 16) % 65536;
      end
    end
    beats_in_window = u_axi.w_beats - beats_before;
    refreshes = 0;
    for (int c = 0; c < 4; c++) begin
      refreshes += commands(c, MON_REF);
      if (commands(c, MON_REF) < 3) begin
        fail($sformatf("channel %0d issued %0d REF in the stream window of %0d cycles", c, commands(c, MON_REF), WINDOW));
      end
    end
    wait_quiet(4000);
    note($sformatf("stream: %0d beats in %0d cycles, %0d REF on four channels", beats_in_window, WINDOW, refreshes));
    $display("FIGURE stream_beats_per_kcycle %0d", beats_in_window * 1000 / WINDOW);
    if (beats_in_window * 1000 / WINDOW < 970) begin
      fail($sformatf("stream: %0d beats per 1,000 cycles, limit 970", beats_in_window * 1000 / WINDOW));
    end

    // spot check of what was written
    for (int n = 0; n < 64; n++) begin
      void'(read_one(4'(n), block_addr(random_below(next_block))));
    end
    wait_quiet(2000);
    dram_check(0, 256);
  endtask

  // INCR16 reads of consecutive addresses on every channel, R beats per
  // 1,000 cycles. The region is written first, and the wait for its B
  // responses lets the channels pay every refresh they owe. The window
  // therefore opens only once eight are owed again.
  task automatic run_read_stream();
    localparam int BLOCKS = 2048;
    localparam int WARMUP = 8 * 1040 + 600;
    localparam int WINDOW = 4 * 1040;
    int next_block;
    int beats_before;
    int beats_in_window;
    int refreshes;
    start_default();

    // preload
    for (int block = 0; block < BLOCKS; block += 16) begin
      void'(write_incr(4'(block / 16), block_addr(block), 16));
      while (u_axi.w_queue.size() >= 48) begin
        @(posedge clk);
      end
    end
    wait_quiet(4000);

    // stream
    next_block = 0;
    beats_before = 0;
    for (int n = 0; n < WARMUP + WINDOW; n++) begin
      @(posedge clk);
      if (n == WARMUP) begin
        beats_before = u_axi.r_beats;
        monitor_clear();
      end
      while (u_axi.ar_queue.size() < 2) begin
        void'(u_axi.read(4'(next_block / 16), block_addr(next_block), 8'd15, 3'd4, 2'b01));
        next_block = (next_block + 16) % BLOCKS;
      end
    end
    beats_in_window = u_axi.r_beats - beats_before;
    refreshes = 0;
    for (int c = 0; c < 4; c++) begin
      refreshes += commands(c, MON_REF);
      if (commands(c, MON_REF) < 3) begin
        fail($sformatf("channel %0d issued %0d REF in the read stream window of %0d cycles", c, commands(c, MON_REF), WINDOW));
      end
      if (commands(c, MON_WR) != 0) begin
        fail($sformatf("channel %0d issued %0d WR in the read stream window", c, commands(c, MON_WR)));
      end
    end
    wait_quiet(4000);
    note($sformatf("read stream: %0d beats in %0d cycles, %0d REF on four channels", beats_in_window, WINDOW, refreshes));
    $display("FIGURE read_stream_beats_per_kcycle %0d", beats_in_window * 1000 / WINDOW);
    if (beats_in_window * 1000 / WINDOW < 970) begin
      fail($sformatf("read stream: %0d beats per 1,000 cycles, limit 970", beats_in_window * 1000 / WINDOW));
    end
  endtask

  // Every strobe pattern of every lane against every pair of old and new
  // word states: old clean, correctable, uncorrectable, poisoned; new clean,
  // correctable, uncorrectable, poisoned.
  function automatic logic [47:0] old_word(input int state, input logic [31:0] data);
    logic [47:0] raw;
    logic [47:0] fixed;
    code_status_e status;
    logic [15:0] syndrome;
    int first;
    int second;
    raw = rs_encode(data);
    case (state)
      1: raw = raw ^ rs_symbol_mask(random_below(6), 8'(1 + random_below(255)));
      2: begin
        do begin
          first = random_below(6);
          second = (first + 1 + random_below(5)) % 6;
          raw = rs_encode(data) ^ rs_symbol_mask(first, 8'(1 + random_below(255))) ^ rs_symbol_mask(second, 8'(1 + random_below(255)));
          rs_decode(raw, fixed, status, syndrome);
        end while (status != CODE_UNCORR);
      end
      3: raw = rs_poison(data);
      default: begin
      end
    endcase
    return raw;
  endfunction

  // new lane: the folded checks of data at word_addr, with the state's error
  function automatic void new_lane(input int state, input logic [25:0] word_addr, inout logic [31:0] data, output logic [6:0] user);
    int first;
    int second;
    logic [38:0] word;
    user = lane_user(data, word_addr);
    word = {user, data};
    case (state)
      1: begin
        first = random_below(39);
        word[first] ^= 1'b1;
      end
      2: begin
        first = random_below(39);
        second = (first + 1 + random_below(38)) % 39;
        word[first] ^= 1'b1;
        word[second] ^= 1'b1;
      end
      3: word[38:32] ^= mcdp_code_pkg::SECDED_POISON;
      default: begin
      end
    endcase
    data = word[31:0];
    user = word[38:32];
  endfunction

  task automatic run_merge();
    localparam int FIRST_BLOCK = 8192;
    int block;
    int pattern;
    int combo;
    logic [127:0] data;
    logic [27:0] user;
    logic [15:0] strobe;
    logic [31:0] lane_data;
    logic [6:0] lane_user_bits;
    logic [25:0] word_addr;
    logic [31:0] corr_count;
    logic [31:0] uncorr_count;
    logic [31:0] status;
    int expected_corr;
    int expected_uncorr;
    start_default();
    errlog_clear();

    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        block = FIRST_BLOCK + 16 * i + j;
        for (int k = 0; k < 4; k++) begin
          pattern = (i + 4 * k) % 16;
          combo = (j + 5 * k) % 16;
          word_addr = block_word(block, k);
          dram_place(word_addr, old_word(combo / 4, random32()));
          lane_data = random32();
          new_lane(combo % 4, word_addr, lane_data, lane_user_bits);
          data[32 * k +: 32] = lane_data;
          user[7 * k +: 7] = lane_user_bits;
          strobe[4 * k +: 4] = 4'(pattern);
        end
        void'(write_one(4'(j), block_addr(block), data, strobe, user));
      end
      while (u_axi.outstanding() > 32) begin
        @(posedge clk);
      end
    end
    wait_quiet(6000);

    for (int n = 0; n < 256; n++) begin
      void'(read_one(4'(n), block_addr(FIRST_BLOCK + n)));
      if (n % 32 == 31) begin
        wait_quiet(2000);
      end
    end
    wait_quiet(2000);
    dram_check(FIRST_BLOCK, 256);

    // Events inside a channel that meet in one cycle are counted as
    // uncorrectable without their kind, so only the total is exact.
    expected_corr = count_kinds(1'b1);
    expected_uncorr = count_kinds(1'b0);
    reg_read(REG_CORR_COUNT, corr_count);
    reg_read(REG_UNCORR_COUNT, uncorr_count);
    reg_read(REG_ERRLOG_STATUS, status);
    note($sformatf("merge: counters %0d corrected and %0d uncorrectable, model %0d and %0d",
                   corr_count, uncorr_count, expected_corr, expected_uncorr));
    if (corr_count + uncorr_count != 32'(expected_corr + expected_uncorr) || corr_count > 32'(expected_corr)) begin
      fail($sformatf("merge: error counters %0d and %0d, expected %0d and %0d",
                     corr_count, uncorr_count, expected_corr, expected_uncorr));
    end
    if (!status[8] || status[4:0] != 5'd16) begin
      fail($sformatf("merge: ERRLOG_STATUS %08h, expected a full log with overflow", status));
    end
    expected_events.delete();
  endtask

  // Error injection on both codes, one small group at a time so that the
  // log never overflows and every entry can be matched.
  task automatic run_errors();
    localparam int FIRST_BLOCK = 12288;
    int block;
    int lane;
    int position;
    logic [127:0] data;
    logic [27:0] user;
    logic [27:0] addr;
    logic [47:0] mask;
    logic [127:0] data_list [$];
    logic [15:0] strobe_list [$];
    logic [27:0] user_list [$];
    start_default();
    backdoor_fill(FIRST_BLOCK, 1024);
    errlog_clear();
    block = FIRST_BLOCK;

    // one flipped bit of the 39, each position in turn, lanes rotating;
    // every read waits for the B of its write
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      addr = block_addr(block + bit_index);
      data = random_beat();
      user = good_user(addr, data);
      lane = bit_index % 4;
      if (bit_index < 32) begin
        data[32 * lane + bit_index] ^= 1'b1;
      end else begin
        user[7 * lane + bit_index - 32] ^= 1'b1;
      end
      void'(write_one(4'(lane), addr, data, 16'hffff, user));
      if (bit_index % 8 == 7 || bit_index == 38) begin
        wait_quiet(2000);
        errlog_check($sformatf("SEC-DED single bit up to position %0d", bit_index));
      end
    end
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      void'(read_one(4'(bit_index), block_addr(block + bit_index)));
    end
    wait_quiet(2000);
    errlog_check("reads after single-bit writes");
    block += 39;

    // two flipped bits in one lane: stored poisoned, SLVERR on B and R
    for (int n = 0; n < 8; n++) begin
      addr = block_addr(block + n);
      data = random_beat();
      user = good_user(addr, data);
      lane = n % 4;
      position = random_below(32);
      data[32 * lane + position] ^= 1'b1;
      user[7 * lane + (n % 7)] ^= 1'b1;
      void'(write_one(4'(n), addr, data, 16'hffff, user));
    end
    wait_quiet(2000);
    for (int n = 0; n < 8; n++) begin
      void'(read_one(4'(n), block_addr(block + n)));
    end
    wait_quiet(2000);
    errlog_check("SEC-DED double bit");
    block += 8;

    // RS single symbol in the DRAM, every position, read twice (no scrub)
    for (int symbol = 0; symbol < 6; symbol++) begin
      addr = block_addr(block);
      dram_flip({addr[27:4], 2'(symbol % 4)}, rs_symbol_mask(symbol, 8'(1 + random_below(255))));
      void'(read_one(4'(symbol), addr));
      void'(read_one(4'(symbol), addr));
      block++;
    end
    wait_quiet(2000);
    errlog_check("RS single symbol");

    // RS double symbol, and a one-shot fault on the read path
    for (int n = 0; n < 4; n++) begin
      addr = block_addr(block);
      dram_place({addr[27:4], 2'(n)}, old_word(2, random32()));
      void'(read_one(4'(n), addr));
      block++;
    end
    addr = block_addr(block);
    mask = rs_symbol_mask(3, 8'h5a);
    dram_read_fault({addr[27:4], 2'd1}, mask);
    word_flip({addr[27:4], 2'd1}, mask);
    void'(read_one(4'd5, addr));
    word_flip({addr[27:4], 2'd1}, mask);
    void'(read_one(4'd6, addr));
    block++;
    wait_quiet(2000);
    errlog_check("RS double symbol and read-path fault");

    // address faults: one AW bit flipped on a single beat, each bit from 4 up
    for (int address_bit = 4; address_bit < 28; address_bit++) begin
      addr = block_addr(block + address_bit);
      data = random_beat();
      user = good_user(addr, data);
      void'(write_one(4'd1, addr ^ (28'h1 << address_bit), data, 16'hffff, user));
      if (address_bit % 8 == 3 || address_bit == 27) begin
        wait_quiet(2000);
        errlog_check($sformatf("address fault up to AW bit %0d", address_bit));
      end
    end
    for (int address_bit = 4; address_bit < 28; address_bit++) begin
      addr = block_addr(block + address_bit);
      void'(read_one(4'd1, addr));
      if (address_bit < 20) begin
        void'(read_one(4'd2, addr ^ (28'h1 << address_bit)));
      end
    end
    block += 28;

    // a fault on one strobed lane alone is still a fault
    addr = block_addr(block);
    data = random_beat();
    user = good_user(addr, data);
    void'(write_one(4'd2, addr ^ 28'h100, data, 16'h00f0, user));
    wait_quiet(2000);
    void'(read_one(4'd2, addr ^ 28'h100));
    block++;
    wait_quiet(2000);
    errlog_check("address fault on one lane");

    // INCR16 with AW bit 4 flipped: every beat lands one block off by carry
    block = (block + 15) & ~15;
    addr = block_addr(block);
    for (int beat = 0; beat < 16; beat++) begin
      data = random_beat();
      data_list.push_back(data);
      strobe_list.push_back(16'hffff);
      user_list.push_back(good_user(addr + 28'(16 * beat), data));
    end
    void'(u_axi.write(4'd3, addr ^ 28'h10, 8'd15, 3'd4, 2'b01, data_list, strobe_list, user_list));
    if (u_axi.b_expect[$].resp != RESP_SLVERR || expected_events.size() != 16) begin
      fail("model: the INCR burst with AW bit 4 flipped is not a fault on every beat");
    end
    wait_quiet(2000);
    void'(u_axi.read(4'd3, addr, 8'd16, 3'd4, 2'b01));
    block += 32;
    wait_quiet(2000);
    errlog_check("INCR16 with AW bit 4 flipped");

    // one lane of a 4-byte write with one flipped bit is corrected and written
    addr = block_addr(block) + 28'h8;
    data = random_beat();
    user = good_user(addr, data);
    data[64 + 17] ^= 1'b1;
    void'(u_axi.write(4'd4, addr, 8'd0, 3'd2, 2'b01, '{data}, '{16'h0f00}, '{user}));
    if (u_axi.b_expect[$].resp != RESP_OKAY) begin
      fail("model: a single strobed lane with one flipped bit is not written");
    end
    wait_quiet(1000);
    void'(read_one(4'd4, block_addr(block)));
    block++;

    // four lanes all poisoned: stored poisoned, not dropped
    addr = block_addr(block);
    data = random_beat();
    for (int k = 0; k < 4; k++) begin
      user[7 * k +: 7] = poison_user(data[32 * k +: 32], word_addr_of(addr, k));
    end
    void'(write_one(4'd5, addr, data, 16'hffff, user));
    wait_quiet(1000);
    void'(read_one(4'd5, addr));
    block++;
    wait_quiet(2000);
    errlog_check("one lane corrected, four lanes poisoned");
    dram_check(FIRST_BLOCK, block - FIRST_BLOCK);
  endtask

  // Ordering and merge hazards
  task automatic run_ordering();
    localparam int FIRST_BLOCK = 16384;
    int index;
    int held_index;
    int block;
    int target;
    longint started;
    logic [127:0] data;
    logic [27:0] user;
    read_expect_t old_beat;
    read_expect_t new_beat;
    error_event_t ignored [$];
    start_default();
    backdoor_fill(FIRST_BLOCK, 4096);

    // O3 and O5: channel 0 backed up, then AWID 3 to channel 0 and to channel 1
    for (int n = 0; n < 96; n++) begin
      void'(write_full(4'(n % 16), block_addr(FIRST_BLOCK + 4 * n)));
    end
    target = FIRST_BLOCK + 4 * 100;
    held_index = write_full(4'd3, block_addr(target));
    addr_user_error(block_addr(FIRST_BLOCK + 4 * 100 + 1), data, user);
    void'(write_one(4'd3, block_addr(FIRST_BLOCK + 4 * 100 + 1), data, 16'hffff, user));
    wait_write_done(held_index, 4000);
    void'(read_one(4'd7, block_addr(target)));
    note($sformatf("O3/O5: write to held channel 0 answered after %0d cycles", u_axi.last_write_latency));
    wait_quiet(4000);

    // O4: 32-bit INCR16 writes, four partial beats per channel burst
    for (int n = 0; n < 4; n++) begin
      block = FIRST_BLOCK + 1024 + 4 * n;
      started = cycle;
      index = write_narrow(4'(n), block_addr(block), 16);
      wait_write_done(index, 2000);
      note($sformatf("O4: INCR16 of 32-bit beats at %07h took %0d cycles to B", block_addr(block), cycle - started));
      void'(u_axi.read(4'(n), block_addr(block), 8'd3, 3'd4, 2'b01));
    end
    wait_quiet(2000);
    dram_check(FIRST_BLOCK + 1024, 16);

    // O1: read of X waits in a busy channel, then a partial write to X
    for (int n = 0; n < 40; n++) begin
      void'(write_full(4'(n % 16), block_addr(FIRST_BLOCK + 2048 + 4 * n)));
    end
    target = FIRST_BLOCK + 2048 + 4 * 60;
    old_beat = read_beat(block_addr(target), ignored);
    index = read_one(4'd9, block_addr(target));
    u_axi.r_expect[$].beat.check = '0;
    u_axi.r_expect[$].beat.resp_known = 1'b0;
    void'(write_partial(4'd9, block_addr(target), 16'h0ff0));
    new_beat = read_beat(block_addr(target), ignored);
    wait_quiet(4000);
    check_either(index, block_addr(target), old_beat, new_beat, "O1");
    void'(read_one(4'd9, block_addr(target)));
    wait_quiet(1000);

    // O2 and L1: entries chained on one burst by full writes, while full
    // writes fill the write queue and partial writes take every entry
    dram_delay_read(0, 5);
    target = FIRST_BLOCK + 3072;
    for (int n = 0; n < 20; n++) begin
      void'(write_partial(4'(n), block_addr(target), 16'h1 << n % 16));
      void'(write_full(4'(n), block_addr(target)));
      void'(write_partial(4'(n), block_addr(target + 4 * (n + 1)), 16'h00ff));
    end
    for (int n = 0; n < 80; n++) begin
      void'(write_full(4'(n % 16), block_addr(target + 4 * (n + 30))));
    end
    void'(write_partial(4'd15, block_addr(target), 16'h8001));
    wait_quiet(8000);
    void'(read_one(4'd1, block_addr(target)));
    for (int n = 1; n <= 20; n++) begin
      void'(read_one(4'd2, block_addr(target + 4 * n)));
    end
    wait_quiet(2000);
    dram_check(target, 4 * 110);

    // S1: P1, W, P2 to one burst, P2 before the old burst of P1 returns
    target = FIRST_BLOCK + 3584 + 1;
    dram_delay_read(1, 5);
    void'(write_partial(4'd1, block_addr(target), 16'h000f));
    void'(write_full(4'd2, block_addr(target)));
    void'(write_partial(4'd3, block_addr(target), 16'hf0f0));
    wait_quiet(2000);
    void'(read_one(4'd4, block_addr(target)));
    wait_quiet(1000);
    dram_check(target, 1);

    // S1 again in each merge entry: partial writes to other bursts of the
    // channel, their old data held back, keep the lower entries busy
    for (int held = 1; held < 8; held++) begin
      target = FIRST_BLOCK + 3840 + 32 * held + 1;
      dram_delay_read(1, 12);
      for (int n = 0; n < held; n++) begin
        void'(write_partial(4'(n), block_addr(target + 4 * (n + 1)), 16'h0f00));
      end
      void'(write_partial(4'd1, block_addr(target), 16'h000f));
      void'(write_full(4'd2, block_addr(target)));
      void'(write_partial(4'd3, block_addr(target), 16'hf0f0));
      wait_quiet(2000);
      void'(read_one(4'd4, block_addr(target)));
      wait_quiet(1000);
    end
    dram_check(FIRST_BLOCK + 3840, 256);

    // S2: partial P, its B, then a read while the merge still waits
    target = FIRST_BLOCK + 3600 + 2;
    dram_delay_read(2, 5);
    index = write_partial(4'd5, block_addr(target), 16'h3c3c);
    wait_write_done(index, 2000);
    void'(read_one(4'd6, block_addr(target)));
    wait_quiet(2000);
    dram_check(target, 1);

    // M1: R1, P2, R3 after the B of P2, then P4 racing R3
    target = FIRST_BLOCK + 3620 + 3;
    void'(read_one(4'd1, block_addr(target)));
    index = write_partial(4'd2, block_addr(target), 16'h0f00);
    wait_write_done(index, 2000);
    old_beat = read_beat(block_addr(target), ignored);
    index = read_one(4'd3, block_addr(target));
    u_axi.r_expect[$].beat.check = '0;
    u_axi.r_expect[$].beat.resp_known = 1'b0;
    while (u_axi.ar_accepted <= index) begin
      @(posedge clk);
    end
    void'(write_partial(4'd4, block_addr(target), 16'h0002));
    new_beat = read_beat(block_addr(target), ignored);
    wait_quiet(2000);
    check_either(index, block_addr(target), old_beat, new_beat, "M1");
    dram_check(target, 1);

    // M5: a full write whose data comes late
    target = FIRST_BLOCK + 3630;
    u_axi.w_hold = 1'b1;
    index = write_full(4'd5, block_addr(target));
    wait_cycles(24);
    u_axi.w_hold = 1'b0;
    wait_write_done(index, 2000);
    void'(read_one(4'd5, block_addr(target)));
    wait_quiet(1000);

    // M6 and M8: a joined partial write whose data arrives at
    // every delay around the return of the entry's old data. Old lanes 1
    // and 2 are poisoned and lane 3 correctable. P1 strobes part of lane 1
    // with the SEC-DED poison pattern, and P2 then strobes lane 1 whole,
    // which clears its poison, and lane 2 in part, which keeps it.
    for (int delay = 0; delay < 24; delay++) begin
      target = FIRST_BLOCK + 3640 + 4 * delay + delay % 4;
      dram_place(block_word(target, 1), rs_poison(random32()));
      dram_place(block_word(target, 2), rs_poison(random32()));
      dram_place(block_word(target, 3), rs_encode(random32()) ^ rs_symbol_mask(delay % 6, 8'h81));
      started = u_axi.w_beats;
      data = random_beat();
      user = good_user(block_addr(target), data);
      user[13:7] ^= mcdp_code_pkg::SECDED_POISON;
      void'(write_one(4'd6, block_addr(target), data, 16'h0071, user));
      while (u_axi.w_beats == started) begin
        @(posedge clk);
      end
      u_axi.w_hold = 1'b1;
      void'(write_partial(4'd7, block_addr(target), 16'h03f0));
      wait_cycles(delay);
      u_axi.w_hold = 1'b0;
      wait_quiet(1000);
      void'(read_one(4'd8, block_addr(target)));
    end
    wait_quiet(1000);
    dram_check(FIRST_BLOCK + 3640, 96);

    // M7: a read decoded around the cycle the merged write leaves
    for (int delay = 0; delay < 24; delay++) begin
      target = FIRST_BLOCK + 3740 + 4 * delay + delay % 4;
      index = write_partial(4'd9, block_addr(target), 16'hff00);
      wait_write_done(index, 1000);
      wait_cycles(delay);
      void'(read_one(4'd10, block_addr(target)));
      wait_quiet(1000);
    end

    // AXI4 beat addressing: WRAP and FIXED, checked through the model
    block = FIRST_BLOCK + 3700;
    data = random_beat();
    void'(u_axi.write(4'd8, block_addr(block) + 28'h20, 8'd3, 3'd4, 2'b10,
                      '{data, ~data, data ^ 128'h5, data ^ 128'h50},
                      '{16'hffff, 16'hffff, 16'hffff, 16'hffff},
                      '{good_user(block_addr(block) + 28'h20, data), good_user(block_addr(block) + 28'h30, ~data),
                        good_user(block_addr(block), data ^ 128'h5), good_user(block_addr(block) + 28'h10, data ^ 128'h50)}));
    void'(u_axi.write(4'd8, block_addr(block + 8), 8'd1, 3'd4, 2'b00, '{data, ~data}, '{16'h00ff, 16'hff00},
                      '{good_user(block_addr(block + 8), data), good_user(block_addr(block + 8), ~data)}));
    wait_quiet(1000);
    void'(u_axi.read(4'd8, block_addr(block) + 28'h30, 8'd3, 3'd4, 2'b10));
    void'(u_axi.read(4'd8, block_addr(block + 8), 8'd2, 3'd4, 2'b00));
    wait_quiet(1000);

    // Join racing the old data: P2 joins P1's entry with its W beat held 0
    // to 23 cycles, so that its lanes meet the old words in both orders.
    // P2 strobes lane 0 whole and lane 3 without its top byte, which leaves
    // bytes of the entry word in both lanes. The first pass has all-zero
    // data, because a check bit stuck at one hides under random data half
    // the time.
    reg_poll(REG_STATUS, 32'h0f0, 32'h0f0, 400, "channels idle before the join race");
    for (int pass = 0; pass < 2; pass++) begin
      errlog_clear();
      for (int delay = 0; delay < 24; delay++) begin
        target = FIRST_BLOCK + 4096 + 128 * pass + 4 * delay + delay % 4;
        for (int k = 0; k < 4; k++) begin
          dram_place(block_word(target, k), rs_encode(pass == 0 ? 32'h0 : random32()));
        end
        data = (pass == 0) ? '0 : random_beat();
        started = u_axi.w_beats;
        void'(write_one(4'd11, block_addr(target), data, 16'h00f0, good_user(block_addr(target), data)));
        while (u_axi.w_beats == started) begin
          @(posedge clk);
        end
        u_axi.w_hold = 1'b1;
        data = (pass == 0) ? '0 : random_beat();
        void'(write_one(4'd12, block_addr(target), data, 16'h700f, good_user(block_addr(target), data)));
        wait_cycles(delay);
        u_axi.w_hold = 1'b0;
        wait_quiet(1000);
        void'(read_one(4'd13, block_addr(target)));
      end
      wait_quiet(1000);

      // a stored check byte in error would only show as a corrected read
      reg_expect(REG_CORR_COUNT, 32'hffff, 32'(count_kinds(1'b1)), "join race, corrected count");
      reg_expect(REG_UNCORR_COUNT, 32'hffff, 32'(count_kinds(1'b0)), "join race, uncorrectable count");
      errlog_check($sformatf("join race, pass %0d", pass));
    end
    dram_check(FIRST_BLOCK + 4096, 256);

    streams_meet(FIRST_BLOCK + 8192);
    stream_beside(FIRST_BLOCK + 8192 + 1024);
  endtask

  // Streams meeting at one channel. On each channel a read arrives behind
  // a stream of full writes, and then a partial write inside a stream of
  // reads of the same bursts. The lone request must reach the DRAM while
  // its stream goes on, so at least one command of the stream follows its
  // RD, or its merged WR, on the bus. Each is sent at four phases after the
  // stream has settled, because the channel takes a request only every few
  // cycles and a choice that followed the cycle count would favour the
  // same side at some phases.
  task automatic streams_meet(input int first_block);
    localparam int STREAM = 48;
    localparam int SPAN = 4 * (STREAM + 2);
    int base;
    int last_index;
    int reads_before;
    int seen;
    int after;
    int waited;
    backdoor_fill(first_block, 4 * SPAN);
    for (int c = 0; c < 4; c++) begin
      for (int phase = 0; phase < 4; phase++) begin
        base = first_block + SPAN * phase;

        // a read behind a stream of full writes
        reg_poll(REG_STATUS, 32'h0f0, 32'h0f0, 400, "channels idle before a write stream");
        seen = commands(c, MON_RD);
        for (int n = 0; n < STREAM; n++) begin
          last_index = write_full(4'(n % 16), block_addr(base + 4 * n + c));
        end
        wait_write_done(last_index - STREAM + 8, 1000);
        wait_cycles(phase);
        void'(read_one(4'd14, block_addr(base + 4 * STREAM + c)));
        after = -1;
        waited = 0;
        while (!u_axi.quiet() && waited < 2000) begin
          @(posedge clk);
          waited++;
          if (after < 0 && commands(c, MON_RD) > seen) begin
            after = commands(c, MON_WR);
          end
        end
        wait_quiet(1000);
        if (after < 0 || commands(c, MON_WR) == after) begin
          fail($sformatf("channel %0d, phase %0d: a read waited for the end of a write stream", c, phase));
        end else begin
          note($sformatf("channel %0d, phase %0d: %0d WR of the stream after the lone RD", c, phase, commands(c, MON_WR) - after));
        end

        // a partial write inside a stream of reads
        reg_poll(REG_STATUS, 32'h0f0, 32'h0f0, 400, "channels idle before a read stream");
        seen = commands(c, MON_WR);
        reads_before = u_axi.r_beats;
        for (int n = 0; n < STREAM; n++) begin
          void'(read_one(4'(n % 16), block_addr(base + 4 * n + c)));
        end
        waited = 0;
        while (u_axi.r_beats < reads_before + 8 && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(phase);
        void'(write_partial(4'd15, block_addr(base + 4 * (STREAM + 1) + c), 16'h0ff0));
        after = -1;
        waited = 0;
        while (!u_axi.quiet() && waited < 2000) begin
          @(posedge clk);
          waited++;
          if (after < 0 && commands(c, MON_WR) > seen) begin
            after = commands(c, MON_RD);
          end
        end
        wait_quiet(1000);
        reg_poll(REG_STATUS, 32'h0f0, 32'h0f0, 400, "channels idle after a read stream");
        if (after < 0 || commands(c, MON_RD) == after) begin
          fail($sformatf("channel %0d, phase %0d: a partial write waited for the end of a read stream", c, phase));
        end else begin
          note($sformatf("channel %0d, phase %0d: %0d RD of the stream after the merged WR", c, phase, commands(c, MON_RD) - after));
        end
      end
    end
    dram_check(first_block, 4 * SPAN);
  endtask

  // A write to a channel whose port last took a read, while single reads
  // stream to the next channel. The shared generator holds a beat of the
  // stream all along, so the port waits for reads of its own only up to its
  // wait limit. The WR must reach the DRAM while the stream goes on, with
  // more of the stream's RD after it than the other channel can hold queued.
  task automatic stream_beside(input int first_block);
    localparam int STREAM = 48;
    localparam int LATER_READS = 16;
    int other;
    int reads_before;
    int seen;
    int after;
    int waited;
    backdoor_fill(first_block, 4 * (STREAM + 2));
    for (int c = 0; c < 4; c++) begin
      other = (c + 1) % 4;
      reg_poll(REG_STATUS, 32'h0f0, 32'h0f0, 400, "channels idle before a read stream beside");
      void'(read_one(4'd13, block_addr(first_block + c)));
      wait_quiet(1000);
      seen = commands(c, MON_WR);
      reads_before = u_axi.r_beats;
      for (int n = 0; n < STREAM; n++) begin
        void'(read_one(4'(n % 16), block_addr(first_block + 4 * (n + 1) + other)));
      end
      waited = 0;
      while (u_axi.r_beats < reads_before + 8 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      void'(write_full(4'd15, block_addr(first_block + 4 * (STREAM + 1) + c)));
      after = -1;
      waited = 0;
      while (!u_axi.quiet() && waited < 2000) begin
        @(posedge clk);
        waited++;
        if (after < 0 && commands(c, MON_WR) > seen) begin
          after = commands(other, MON_RD);
        end
      end
      wait_quiet(1000);
      if (after < 0 || commands(other, MON_RD) - after < LATER_READS) begin
        fail($sformatf("channel %0d: a write waited %0s for a read stream to channel %0d",
                       c, after < 0 ? "past" : $sformatf("until %0d RD from the end of", commands(other, MON_RD) - after), other));
      end else begin
        note($sformatf("channel %0d: %0d RD of the stream to channel %0d after the WR", c, commands(other, MON_RD) - after, other));
      end
    end
    dram_check(first_block, 4 * (STREAM + 2));
  endtask

  // a read raced by a write returns the whole burst from before or after it
  function automatic void check_either(input int index, input logic [27:0] addr, input read_expect_t old_beat,
                                       input read_expect_t new_beat, input string what);
    if (read_compare(old_beat, addr, u_axi.captured_data[index], u_axi.captured_user[index], u_axi.captured_resp[index]) != "" &&
        read_compare(new_beat, addr, u_axi.captured_data[index], u_axi.captured_user[index], u_axi.captured_resp[index]) != "") begin
      fail($sformatf("%s: read of %07h raced by a write returned neither the old nor the new burst", what, addr));
    end
  endfunction

  // a full beat whose lane 2 carries a double-bit error, so that its B is SLVERR
  function automatic void addr_user_error(input logic [27:0] addr, output logic [127:0] data, output logic [27:0] user);
    data = random_beat();
    user = good_user(addr, data);
    data[64 + 3] ^= 1'b1;
    data[64 + 9] ^= 1'b1;
  endfunction

  // Core reset alone in mid-traffic: once long, with register accesses
  // during it, and once short, with reads in flight whose data comes back
  // after the release
  task automatic run_core_reset();
    localparam int SETTLED = 20480;
    localparam int BUSY = 24576;
    localparam int RESET_CYCLES = 64;
    int reads_before;
    start(TIMING0_RESET, TIMING1_RESET, 32'd300);
    backdoor_fill(SETTLED, 256);
    backdoor_fill(BUSY, 1024);
    for (int n = 0; n < 32; n++) begin
      void'(read_one(4'(n), block_addr(SETTLED + n)));
    end
    wait_quiet(1000);
    u_axi.settle();

    // long reset: core registers answer SLVERR, the others as applied
    fork
      traffic(600, 4'hf, BUSY, 1024);
    join_none
    wait_cycles(300);
    core_reset_begin();
    fork
      begin
        reg_expect(REG_STATUS, 32'h100, 32'h100, "core in reset");
        reg_expect_error(REG_ERRLOG_STATUS, "ERRLOG_STATUS in core reset");
        reg_expect_error(REG_DCMD, "DCMD in core reset");
        reg_expect(REG_REFRESH, 32'hffff, 32'd300, "REFRESH in core reset");
      end
    join_none
    wait_cycles(RESET_CYCLES);
    core_reset_end();
    for (int n = 0; n < 32; n++) begin
      void'(read_one(4'(n), block_addr(SETTLED + n)));
    end
    wait_quiet(4000);

    // Short reset after an RD on channel 1: the synchronized reset falls
    // after the RD's read enables and rises before its data, which the PHY
    // holds back to the end of its latency, so the data lands in the quiet
    // window.
    fork
      traffic(600, 4'hf, BUSY, 1024);
    join_none
    wait_cycles(200);
    reads_before = commands(1, MON_RD);
    while (commands(1, MON_RD) == reads_before) begin
      @(posedge clk);
    end
    dram_delay_read(1, 5);
    wait_cycles(3);
    core_reset_begin();
    core_reset_end();
    for (int n = 0; n < 32; n++) begin
      void'(read_one(4'(n), block_addr(SETTLED + 4 * n + 1)));
    end
    wait_quiet(4000);
    traffic(400, 4'hf, BUSY, 1024);
    wait_quiet(4000);

    // Refresh resumes as applied. Refreshes put off by the traffic are
    // made up first, so the interval is measured once they are done.
    wait_cycles(2800);
    monitor_clear();
    wait_cycles(1500);
    check_refresh_interval(300, "after the core reset");
    reg_expect(REG_CTRL, 32'h3, 32'h1, "REF_EN after core reset");
    reg_expect(REG_REFRESH, 32'hffff, 32'd300, "REFRESH after core reset");
    reg_expect(REG_TIMING0, 32'hffffffff, TIMING0_RESET, "TIMING0 after core reset");
  endtask

  // Asserts the core reset between two edges, as a pin would, and drops
  // what the core had accepted. A read and a write are then presented, so
  // that they are taken in the first cycle after the reset.
  task automatic core_reset_begin();
    traffic_stop = 1'b1;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    wait_cycles(3);
    core_ready_check = 1'b1;
    u_axi.drop_accepted();
    void'(read_one(4'd2, block_addr(20480 + 1)));
    void'(write_full(4'd2, block_addr(20480 + 64)));
  endtask

  task automatic core_reset_end();
    longint released;
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    first_axi_ready = -1;
    first_axi_handshake = -1;
    wait_cycles(QUIET_CYCLES);
    core_ready_check = 1'b0;
    traffic_stop = 1'b0;
    wait_cycles(16);
    if (first_axi_ready < 0) begin
      fail("AXI4 readies never rose after the core reset");
    end else begin
      note($sformatf("core reset: AXI4 ready %0d cycles after release", first_axi_ready - released));
    end
    if (first_axi_handshake != first_axi_ready) begin
      fail($sformatf("request waiting through the core reset taken %0d cycles after the readies rose",
                     first_axi_handshake - first_axi_ready));
    end
    wait_quiet(4000);
  endtask

  // REF on every channel at the applied interval, in an idle window
  function automatic void check_refresh_interval(input int interval, input string what);
    int gap;
    for (int c = 0; c < 4; c++) begin
      if (ref_cycles[c].size() < 3) begin
        fail($sformatf("channel %0d: %0d REF in an idle window %s", c, ref_cycles[c].size(), what));
      end else begin
        gap = int'(ref_cycles[c][$] - ref_cycles[c][$ - 1]);
        if (gap < interval - 4 || gap > interval + 4) begin
          fail($sformatf("channel %0d: REF every %0d cycles %s, applied %0d", c, gap, what, interval));
        end
      end
    end
  endfunction

  // Configuration reset alone in mid-traffic, during a pending apply
  task automatic run_cfg_reset();
    localparam int BUSY = 28672;
    localparam logic [31:0] TIMING0_KEPT = (TIMING0_RESET & ~32'hf) | 32'h4;
    localparam logic [31:0] TIMING0_PENDING = (TIMING0_RESET & ~32'hf) | 32'h6;
    logic [31:0] value;
    logic [1:0] resp;
    int mrs_before [4];
    start(TIMING0_KEPT, TIMING1_RESET, 32'd400);
    backdoor_fill(BUSY, 1024);

    fork
      traffic(2200, 4'hf, BUSY, 1024);
    join_none
    wait_cycles(300);

    // new settings and an apply that traffic keeps pending
    reg_write(REG_TIMING0, TIMING0_PENDING);
    reg_write(REG_REFRESH, 32'd700);
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'h2, 32'h2, "APPLY pending under traffic");
    for (int c = 0; c < 4; c++) begin
      mrs_before[c] = commands(c, MON_MRS);
    end
    u_regs.write(REG_DCMD, 32'h00230F01, resp);

    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    cfg_ready_check = 1'b1;

    // a register read waits through the reset and must go first after it
    fork
      begin
        repeat (3) @(posedge cfg_clk);
        cfg_ready_check = 1'b0;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_released = cycle;
      end
    join_none
    u_regs.read(REG_ID, value, resp);
    trcd_clear();
    if (u_regs.accepted_cycle < cfg_released || u_regs.accepted_cycle > cfg_released + 16) begin
      fail($sformatf("AXI4-Lite read after the configuration reset accepted %0d cycles after release",
                     u_regs.accepted_cycle - cfg_released));
    end
    if (resp != RESP_OKAY || value != ID_VALUE) begin
      fail($sformatf("first read after the configuration reset: %08h, answer %0d", value, resp));
    end
    reg_expect(REG_TIMING0, 32'hffffffff, TIMING0_RESET, "TIMING0 after configuration reset");
    reg_expect(REG_REFRESH, 32'hffffffff, REFRESH_RESET, "REFRESH after configuration reset");
    reg_expect(REG_CTRL, 32'h3, 32'h0, "CTRL after configuration reset");

    // traffic goes on, with the timings that were applied before
    wait_quiet(8000);
    for (int c = 0; c < 4; c++) begin
      if (trcd_min[c] != 4) begin
        fail($sformatf("channel %0d: shortest ACT to RD/WR %0d cycles, applied tRCD 4", c, trcd_min[c]));
      end
      if (commands(c, MON_MRS) - mrs_before[c] != commands(0, MON_MRS) - mrs_before[0]) begin
        fail("DRAM command cut by the configuration reset reached some channels only");
      end
    end

    // refresh, idle: every interval 400, never 700 nor the reset 1040
    wait_cycles(3300);
    monitor_clear();
    wait_cycles(1300);
    check_refresh_interval(400, "after the configuration reset");
    slow_timings();
  endtask

  // new timings applied while idle; the DRAM models follow once the apply
  // is done, and a command just before it still ran on the old timings
  task automatic apply_timings(input logic [31:0] timing0, input logic [31:0] timing1, input logic [31:0] refresh);
    reg_write(REG_TIMING0, timing0);
    reg_write(REG_TIMING1, timing1);
    reg_write(REG_REFRESH, refresh);
    dram_refresh_interval(int'(refresh[15:0]));
    apply_settings(1'b1);
    dram_timings(timing0, timing1);
    wait_cycles(20);
  endtask

  // Timings away from the defaults, and a PHY that returns every word 8
  // cycles after its read enable. First slow DDR timings with the longest
  // DFI latencies: bursts to bank 0 of channel 2 follow each other at tRC,
  // and lone reads on channel 1 return long after their bank has closed.
  // Then the default DDR timings with the longest latencies, where a read
  // stream keeps the most bursts in flight (8 in channel 0).
  task automatic slow_timings();
    localparam int FIRST_BLOCK = 40960;
    localparam logic [31:0] TIMING0_SLOW = 32'h03140C44;
    localparam logic [31:0] TIMING1_SLOW = 32'h0FF31023;
    localparam logic [31:0] TIMING1_LATE = 32'h0FF20A12;
    backdoor_fill(FIRST_BLOCK, 1024);
    dram_read_latency(8);
    apply_timings(TIMING0_SLOW, TIMING1_SLOW, REFRESH_RESET);

    for (int n = 0; n < 8; n++) begin
      void'(write_full(4'(n), block_addr(FIRST_BLOCK + 512 + 16 * n + 2)));
    end
    wait_quiet(2000);
    for (int n = 0; n < 8; n++) begin
      void'(read_one(4'(n), block_addr(FIRST_BLOCK + 512 + 16 * n + 2)));
    end
    wait_quiet(2000);
    for (int n = 0; n < 8; n++) begin
      void'(read_one(4'(n), block_addr(FIRST_BLOCK + 256 + 4 * n + 1)));
      wait_quiet(400);
    end
    traffic(1000, 4'hf, FIRST_BLOCK, 1024);
    wait_quiet(4000);

    apply_timings(TIMING0_RESET, TIMING1_LATE, REFRESH_RESET);
    for (int n = 0; n < 48; n++) begin
      void'(write_full(4'(n % 16), block_addr(FIRST_BLOCK + 4 * n)));
    end
    wait_quiet(4000);
    for (int n = 0; n < 48; n++) begin
      void'(read_one(4'(n % 16), block_addr(FIRST_BLOCK + 4 * n)));
    end
    wait_quiet(4000);
    traffic(1000, 4'hf, FIRST_BLOCK, 1024);
    wait_quiet(4000);
    for (int n = 0; n < 64; n++) begin
      void'(u_axi.read(4'(n), block_addr(FIRST_BLOCK + 16 * n), 8'd15, 3'd4, 2'b01));
    end
    wait_quiet(4000);
    dram_check(FIRST_BLOCK, 1024);
  endtask

  // MBIST: refused in traffic, passes when quiet, both backgrounds
  task automatic run_mbist();
    localparam int SETTLED = 32768;
    logic [31:0] status;
    longint started;
    start_default();
    backdoor_fill(SETTLED, 1024);
    reg_write(REG_IRQ_ENABLE, 32'h4);

    fork
      traffic(500, 4'hf, SETTLED, 1024);
    join_none
    wait_cycles(250);
    reg_write(REG_MBIST_CTRL, 32'h00000F01);

    // A channel that happens to be quiet may start; it then holds its
    // requests, and the traffic check shows that nothing was lost.
    reg_read(REG_MBIST_STATUS, status);
    note($sformatf("MBIST started in traffic: status %08h", status));
    if (status[15:12] == 4'h0) begin
      fail("MBIST start in traffic: no channel refused");
    end
    if (status[11:8] != 4'h0) begin
      fail($sformatf("MBIST start in traffic: fail bits %h", status[11:8]));
    end
    for (int c = 0; c < 4; c++) begin
      if (!status[12 + c] && !status[c] && !status[4 + c]) begin
        fail($sformatf("MBIST start in traffic: channel %0d neither refused nor started", c));
      end
    end
    wait_cycles(300);
    wait_quiet(6000);
    reg_poll(REG_MBIST_STATUS, 32'h0000000f, 32'h0, 2000, "MBIST started in traffic finishes");
    wait_cycles(50);

    for (int background = 0; background < 2; background++) begin
      started = cycle;
      reg_write(REG_MBIST_CTRL, 32'h00000F01 | (background << 1));
      reg_poll(REG_MBIST_STATUS, 32'h000000f0, 32'h000000f0, 2000, "MBIST done");
      note($sformatf("MBIST background %0d: done in about %0d cycles", background, cycle - started));
      reg_expect(REG_MBIST_STATUS, 32'hffffff0f, 32'h0, "MBIST pass, no fail or refusal");
    end
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "MBIST done interrupt");
    if (!irq) begin
      fail("irq low with MBIST done enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h4);

    // a core reset aborts a run, clears the results, and a new start runs
    reg_write(REG_MBIST_CTRL, 32'h00000F01);
    wait_cycles(600);
    reg_expect(REG_MBIST_STATUS, 32'h000000ff, 32'h0000000f, "MBIST running before the core reset");
    rst_n = 1'b0;
    wait_cycles(16);
    @(negedge clk);
    rst_n = 1'b1;
    reg_poll(REG_STATUS, 32'h100, 32'h0, 200, "core ready after a reset in MBIST");
    reg_expect(REG_MBIST_STATUS, 32'hffffffff, 32'h0, "MBIST results after a core reset in the run");
    reg_write(REG_MBIST_CTRL, 32'h00000F01);
    reg_poll(REG_MBIST_STATUS, 32'h000000f0, 32'h000000f0, 2000, "MBIST done after the core reset");
    reg_expect(REG_MBIST_STATUS, 32'hffffff0f, 32'h0, "MBIST pass after the core reset");
    reg_write(REG_IRQ_STATUS, 32'h4);

    // one channel in BIST holds its own requests only
    reg_write(REG_MBIST_CTRL, 32'h00000401);
    for (int n = 0; n < 16; n++) begin
      void'(read_one(4'(n), block_addr(SETTLED + n)));
    end
    reg_poll(REG_MBIST_STATUS, 32'h00000040, 32'h00000040, 2000, "MBIST done on channel 2");
    reg_expect(REG_MBIST_STATUS, 32'h00000f00, 32'h0, "MBIST pass on channel 2");
    wait_quiet(2000);

    // the DRAM and the buffers still work after the runs
    traffic(300, 4'hf, SETTLED, 1024);
    wait_quiet(2000);
    dram_check(SETTLED, 1024);

    mbist_behind_write(SETTLED + 1024);
  endtask

  // A start that reaches a channel whose only work left is one write waiting
  // for its bank, so that the write queue alone shows the channel busy. A
  // software REF with a 63-cycle tRFC holds the channel while 16 full writes
  // queue up, so that they hold 16 write queue slots at once with the write
  // latency at 15, and the last one goes to the bank of the one before. It
  // then waits out that bank's write recovery after every other slot has
  // been freed. The start is sent at three delays after the WR before it and
  // must be refused, or find the write gone, and no write may be lost.
  task automatic mbist_behind_write(input int first_block);
    localparam logic [31:0] TIMING1_RECOVERY = 32'h02F23F1F;
    localparam int CHANNEL = 1;
    localparam int WRITES = 16;
    localparam int SPAN = 4 * (WRITES + 4);
    int base;
    int refs;
    int writes_before;
    int waited;
    logic [1:0] resp;
    logic [31:0] status;
    apply_timings(TIMING0_RESET, TIMING1_RECOVERY, REFRESH_RESET);
    for (int round = 0; round < 3; round++) begin
      base = first_block + SPAN * round;
      reg_poll(REG_STATUS, 32'h0f0, 32'h0f0, 400, "channels idle before a held write stream");

      // REF on the channel, then the writes behind it
      refs = commands(CHANNEL, MON_REF);
      u_regs.write(REG_DCMD, 32'h00000004 | (32'h100 << CHANNEL), resp);
      waited = 0;
      while (commands(CHANNEL, MON_REF) == refs && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (resp != RESP_OKAY || waited == 200) begin
        fail($sformatf("round %0d: no REF on channel %0d for DCMD (answered %0d)", round, CHANNEL, resp));
      end
      writes_before = commands(CHANNEL, MON_WR);
      for (int n = 0; n < WRITES - 1; n++) begin
        void'(write_full(4'(n), block_addr(base + 4 * n + CHANNEL)));
      end
      void'(write_full(4'd15, block_addr(base + 4 * (WRITES + 2) + CHANNEL)));

      // the start, some cycles after the WR of the write before the last
      waited = 0;
      while (commands(CHANNEL, MON_WR) < writes_before + WRITES - 1 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(14 + 10 * round);
      reg_write(REG_MBIST_CTRL, 32'h00000001 | (32'h100 << CHANNEL));
      reg_read(REG_MBIST_STATUS, status);
      waited = 0;
      while (!status[12 + CHANNEL] && !status[4 + CHANNEL] && waited < 1000) begin
        reg_read(REG_MBIST_STATUS, status);
        waited++;
      end
      if (status[12 + CHANNEL]) begin
        note($sformatf("round %0d: MBIST start refused behind the last write, %0d WR after it",
                       round, commands(CHANNEL, MON_WR) - writes_before));
      end else begin
        note($sformatf("round %0d: MBIST started behind the last write", round));
        reg_expect(REG_MBIST_STATUS, (32'h0100 << CHANNEL), 32'h0, "MBIST pass behind the last write");
      end
      wait_quiet(2000);
    end
    dram_check(first_block, 3 * SPAN);
  endtask

  // every register, the error log with overflow, the interrupt, DRAM
  // commands at both phases of the 2:1 marker, and CTRL with APPLY around
  // the load edge of a pending apply
  task automatic run_registers();
    localparam int FIRST_BLOCK = 36864;
    logic [1:0] resp;
    longint load_after_mode;
    int wait_first;
    logic [27:0] addr;
    logic [127:0] data;
    logic [27:0] user;
    int mrs_before [4];
    error_event_t logged [$];
    logic [11:0] unmapped [7] = '{12'h00c, 12'h01c, 12'h024, 12'h058, 12'h068, 12'h100, 12'hffc};

    // reset values, before any initialization
    power_on_reset();
    reg_poll(REG_STATUS, 32'h10f, 32'h00f, 200, "core ready after reset");
    reg_expect(REG_ID, 32'hffffffff, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'hffffffff, 32'h0, "CTRL reset");
    reg_expect(REG_TIMING0, 32'hffffffff, TIMING0_RESET, "TIMING0 reset");
    reg_expect(REG_TIMING1, 32'hffffffff, TIMING1_RESET, "TIMING1 reset");
    reg_expect(REG_REFRESH, 32'hffffffff, REFRESH_RESET, "REFRESH reset");
    reg_expect(REG_DCMD, 32'hffffffff, 32'h0, "DCMD reset");
    reg_expect(REG_MBIST_CTRL, 32'hffffffff, 32'h0, "MBIST_CTRL reads 0");
    reg_expect(REG_MBIST_STATUS, 32'hffffffff, 32'h0, "MBIST_STATUS reset");
    reg_expect(REG_ERRLOG_STATUS, 32'hffffffff, 32'h0, "ERRLOG_STATUS reset");
    reg_expect(REG_ERRLOG_INFO, 32'hffffffff, 32'h0, "ERRLOG_INFO reset");
    reg_expect(REG_ERRLOG_ADDR, 32'hffffffff, 32'h0, "ERRLOG_ADDR reset");
    reg_expect(REG_ERRLOG_POP, 32'hffffffff, 32'h0, "ERRLOG_POP reads 0");
    reg_expect(REG_CORR_COUNT, 32'hffffffff, 32'h0, "CORR_COUNT reset");
    reg_expect(REG_UNCORR_COUNT, 32'hffffffff, 32'h0, "UNCORR_COUNT reset");
    reg_expect(REG_IRQ_STATUS, 32'hffffffff, 32'h0, "IRQ_STATUS reset");
    reg_expect(REG_IRQ_ENABLE, 32'hffffffff, 32'h0, "IRQ_ENABLE reset");
    reg_expect(REG_STATUS, 32'h7ff, 32'h0ff, "STATUS idle and init complete");

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_expect_error(unmapped[i], "unmapped address");
    end
    u_regs.write(12'h0a0, 32'hffffffff, resp);
    if (resp != RESP_SLVERR) begin
      fail($sformatf("write to an unmapped address answered %0d", resp));
    end

    // read-write fields, whole words and single bytes
    reg_write(REG_TIMING0, 32'hffffffff);
    reg_expect(REG_TIMING0, 32'hffffffff, 32'h0f1f1fff, "TIMING0 fields");
    reg_write(REG_TIMING1, 32'hffffffff);
    reg_expect(REG_TIMING1, 32'hffffffff, 32'h0fff3fff, "TIMING1 fields");
    reg_write(REG_REFRESH, 32'hffffffff);
    reg_expect(REG_REFRESH, 32'hffffffff, 32'h0000ffff, "REFRESH fields");
    reg_write(REG_IRQ_ENABLE, 32'hffffffff);
    reg_expect(REG_IRQ_ENABLE, 32'hffffffff, 32'h0000000f, "IRQ_ENABLE fields");
    u_regs.write_strobed(REG_TIMING0, 32'h00000000, 4'b0100, resp);
    reg_expect(REG_TIMING0, 32'hffffffff, 32'h0f001fff, "TIMING0 byte 2 alone");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hffffffff, ID_VALUE, "ID after a write");
    reg_write(REG_TIMING0, TIMING0_RESET);
    reg_write(REG_TIMING1, TIMING1_RESET);
    reg_write(REG_REFRESH, REFRESH_RESET);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // initialization, and the DRAM command done interrupt
    reg_write(REG_DCMD, 32'h00000F03);
    reg_poll(REG_DCMD, 32'h8000_0000, 32'h0, 200, "PREA done");
    reg_expect(REG_DCMD, 32'h1fff0f37, 32'h00000F03, "DCMD fields read back");
    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "DRAM command done interrupt");
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h0, "IRQ_STATUS cleared by writing 1");
    dram_command(32'h00000F12);
    dram_command(32'h01230F01);
    dram_command(32'h00000F03);
    dram_command(32'h00000F04);
    dram_command(32'h00000F04);
    dram_command(32'h00230F01);
    wait_cycles(200);
    apply_settings(1'b1);

    // A DCMD write while one is busy is refused. A long tRFC keeps an MRS
    // that follows a REF waiting, so that the third write finds it busy.
    reg_write(REG_TIMING1, (TIMING1_RESET & ~32'h00003f00) | 32'h00003f00);
    apply_settings(1'b1);
    dram_timings(TIMING0_RESET, (TIMING1_RESET & ~32'h00003f00) | 32'h00003f00);
    dram_command(32'h00000F04);
    reg_write(REG_DCMD, 32'h00230F01);
    u_regs.write(REG_DCMD, 32'h00000F03, resp);
    if (resp != RESP_SLVERR) begin
      fail($sformatf("DCMD write while an MRS waits for tRFC answered %0d", resp));
    end
    reg_expect(REG_DCMD, 32'h9fff0f37, 32'h80230F01, "DCMD busy with the MRS");
    reg_poll(REG_DCMD, 32'h8000_0000, 32'h0, 200, "MRS done");

    // CTRL with APPLY around the load edge
    refresh_off_unowed();
    apply_race_calibrate(load_after_mode, wait_first);
    for (int aim = -1; aim <= 1; aim++) begin
      apply_race(aim, wait_first + aim - 2, load_after_mode);
    end
    reg_write(REG_TIMING1, TIMING1_RESET);
    apply_settings(1'b1);
    dram_timings(TIMING0_RESET, TIMING1_RESET);

    // DRAM command at both phases of the 2:1 marker: the core reset is
    // released once on each parity of cfg_clk, which sets the marker's
    // phase. The DCMD write is retried from inside the reset on, so the
    // attempts straddle the release, each is refused until the core takes
    // accesses, and the first one taken is the first the core can take.
    for (int phase = 0; phase < 2; phase++) begin
      for (int c = 0; c < 4; c++) begin
        mrs_before[c] = commands(c, MON_MRS);
      end
      rst_n = 1'b0;
      wait_cycles(3);
      fork
        dram_command(32'h00230501);
        begin
          wait_cycles(3);
          @(negedge clk);
          while (cfg_clk != 1'(phase)) begin
            @(negedge clk);
          end
          rst_n = 1'b1;
        end
      join
      reg_expect(REG_STATUS, 32'h100, 32'h0, "core ready after the DCMD was taken");
      wait_cycles(20);
      for (int c = 0; c < 4; c++) begin
        if (commands(c, MON_MRS) - mrs_before[c] != (c % 2 == 0 ? 1 : 0)) begin
          fail($sformatf("phase %0d: channel %0d issued %0d MRS for one DCMD with mask 0101",
                         phase, c, commands(c, MON_MRS) - mrs_before[c]));
        end
      end
    end

    // error log: 20 corrected events on channel 2, in order, 4 lost
    errlog_clear();
    reg_write(REG_IRQ_STATUS, 32'hf);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    for (int n = 0; n < 5; n++) begin
      addr = block_addr(FIRST_BLOCK + 4 * n + 2);
      data = random_beat();
      user = good_user(addr, data);
      for (int k = 0; k < 4; k++) begin
        data[32 * k + n + 3 * k] ^= 1'b1;
      end
      void'(write_one(4'(n), addr, data, 16'hffff, user));
      wait_quiet(500);
    end
    logged = expected_events;
    reg_expect(REG_ERRLOG_STATUS, 32'h11f, 32'h110, "log full with overflow");
    reg_expect(REG_CORR_COUNT, 32'hffffffff, 32'd20, "CORR_COUNT counts lost events too");
    reg_expect(REG_IRQ_STATUS, 32'hf, 32'h3, "error logged and overflow interrupts");
    wait_cycles(4);
    if (!irq) begin
      fail("irq low with the error interrupts enabled");
    end
    for (int n = 0; n < 16; n++) begin
      reg_expect(REG_ERRLOG_INFO, 32'hffff0077, {logged[n].syndrome, 9'h0, logged[n].kind, 1'b0, logged[n].source},
                 $sformatf("log entry %0d", n));
      reg_expect(REG_ERRLOG_ADDR, 32'h0fffffff, {4'h0, logged[n].addr}, $sformatf("log entry %0d address", n));
      reg_write(REG_ERRLOG_POP, 32'h1);
    end
    reg_expect(REG_ERRLOG_STATUS, 32'h11f, 32'h100, "log empty, overflow held");
    reg_write(REG_ERRLOG_POP, 32'h1);
    reg_write(REG_ERRLOG_POP, 32'h2);
    reg_expect(REG_ERRLOG_STATUS, 32'h11f, 32'h000, "overflow cleared");
    reg_write(REG_IRQ_STATUS, 32'h3);
    wait_cycles(8);
    if (irq) begin
      fail("irq still high after IRQ_STATUS was cleared");
    end
    reg_write(REG_CORR_COUNT, 32'h1);
    reg_expect(REG_CORR_COUNT, 32'hffffffff, 32'h0, "CORR_COUNT cleared by a write");

    // an uncorrectable event counts in UNCORR_COUNT
    expected_events.delete();
    addr = block_addr(FIRST_BLOCK + 64);
    data = random_beat();
    void'(write_one(4'd1, addr, data, 16'hffff, good_user(addr, data) ^ (28'h3 << 7)));
    wait_quiet(500);
    reg_expect(REG_UNCORR_COUNT, 32'hffffffff, 32'd1, "UNCORR_COUNT");
    errlog_check("write uncorrectable");
    reg_write(REG_UNCORR_COUNT, 32'h0);
    reg_expect(REG_UNCORR_COUNT, 32'hffffffff, 32'h0, "UNCORR_COUNT cleared by a write");
    reg_write(REG_IRQ_STATUS, 32'hf);
  endtask

  // apply race
  // An MRS that waits out the long tRFC behind a REF holds an apply pending,
  // and a CTRL write with APPLY and REF_EN 1 is taken one cfg_clk edge
  // before the load edge, on it, or one edge after it. REF_EN 1 must reach
  // the core's copies, in that load or a second one, and CTRL[1] must fall
  // on the edge after that load, neither before it nor later.
  // The load edge is found from the MRS on the DFI, since the bench sees
  // only the pins. A calibration pass reads CTRL once per try, one edge
  // later each try, and the first read of CTRL[1] at 0 is the edge after
  // the load edge.
  //
  // The load that carries REF_EN 1 is read off the DFI as well. While
  // REF_EN is 0 in the copies the interval timer reloads tREFI on every
  // cycle and the owed count stands still (mcdp_dfi_refresh.sv, tick and
  // reload). With no REF owed, the timer counts down from the load edge,
  // ticks tREFI - 1 cycles after it, the owed count rises on the next edge,
  // and refresh_go puts the REF into the DFI command register one cycle
  // later on an idle channel (mcdp_dfi.sv, refresh_go and command). The
  // monitor therefore sees the first REF exactly tREFI + 2 cycles after the
  // load edge. A read of CTRL whose handshake is at cycle H reads 0 only if
  // that load edge is at H - 2 or earlier, and 1 only if it is at H or
  // later, so the first REF comes no later than tREFI after the first read
  // at 0 and no earlier than tREFI + 2 after the last read at 1.

  function automatic longint last_mode_set();
    longint latest;
    latest = mode_cycle[0];
    for (int c = 1; c < 4; c++) begin
      if (mode_cycle[c] > latest) begin
        latest = mode_cycle[c];
      end
    end
    return latest;
  endfunction

  task automatic held_apply();
    dram_command(32'h00000F04);
    reg_write(REG_DCMD, 32'h00230F01);
    reg_write(REG_CTRL, 32'h2);
  endtask

  task automatic held_apply_done();
    reg_poll(REG_CTRL, 32'h2, 32'h0, 400, "apply race: APPLY pending");
    reg_poll(REG_DCMD, 32'h8000_0000, 32'h0, 200, "apply race: MRS done");
  endtask

  // Refresh goes off within a few dozen cycles of a REF on every channel,
  // far inside tREFI, so that no REF is owed while it is off and the first
  // REF of each race comes a whole interval after its load.
  task automatic refresh_off_unowed();
    int waited;
    monitor_clear();
    waited = 0;
    while (commands(0, MON_REF) == 0 || commands(1, MON_REF) == 0 || commands(2, MON_REF) == 0
           || commands(3, MON_REF) == 0) begin
      @(posedge clk);
      waited++;
      if (waited > int'(REFRESH_RESET[15:0]) + 200) begin
        fail("apply race: no REF on every channel before refresh goes off");
        break;
      end
    end
    apply_settings(1'b0);
  endtask

  // load edge in cycles after the MRS, and the wait whose read first finds
  // the apply done
  task automatic apply_race_calibrate(output longint load_after_mode, output int wait_first);
    logic [31:0] value;
    logic [1:0] resp;
    longint read_cycle;
    longint read_after_mode;
    longint pending_after_mode;
    load_after_mode = 0;
    wait_first = 0;
    pending_after_mode = 0;
    for (int wait_edges = 0; wait_edges < 40; wait_edges++) begin
      held_apply();
      repeat (wait_edges) @(posedge cfg_clk);
      u_regs.read(REG_CTRL, value, resp);
      read_cycle = u_regs.accepted_cycle;
      held_apply_done();
      read_after_mode = read_cycle - last_mode_set();
      if (value[1]) begin
        pending_after_mode = read_after_mode;
        continue;
      end

      // CTRL[1] at 0 from the edge after the load edge
      if (wait_edges < 3) begin
        fail($sformatf("apply race: the MRS holds the apply for %0d edges only", wait_edges));
        return;
      end
      if (read_after_mode != pending_after_mode + 2) begin
        fail($sformatf("apply race: reads of CTRL %0d and %0d cycles after the MRS, not one edge apart",
                       pending_after_mode, read_after_mode));
        return;
      end
      load_after_mode = read_after_mode - 2;
      wait_first = wait_edges;
      note($sformatf("apply race: the held apply loads %0d cycles after the MRS, CTRL[1] first reads 0 after a wait of %0d edges",
                     load_after_mode, wait_first));
      return;
    end
    fail("apply race: CTRL[1] read 1 at every wait");
  endtask

  // edge L is the load edge
  function automatic string edge_name(input longint edges);
    if (edges == 0) begin
      return "L";
    end
    return $sformatf("L%s%0d", edges > 0 ? "+" : "-", edges > 0 ? edges : -edges);
  endfunction

  // The register file takes a write on the cfg_clk edge after its
  // handshake. CTRL is polled from the edge of the write's B handshake on,
  // so the first read's handshake is two edges after the write is taken,
  // the earliest that one access at a time allows. The bench's master
  // returns an edge later, which would put that read beyond the second
  // load of a write on edge L. The handshakes are sampled on the falling
  // edge of clk, because a process woken by the rising edge may already
  // see the master's next values.
  task automatic apply_race(input int aim, input int wait_edges, input longint load_after_mode);
    localparam logic [31:0] REFRESH_UNAPPLIED = 32'h00000208;
    localparam int INTERVAL = int'(REFRESH_RESET[15:0]);
    logic [1:0] resp;
    logic [1:0] read_resp;
    logic [31:0] value;
    longint taken;
    longint load_cycle;
    longint pending_read;
    longint done_read;
    longint first_ref;
    int gap;
    string name;
    name = edge_name(aim);
    held_apply();
    repeat (wait_edges) @(posedge cfg_clk);
    monitor_clear();
    taken = 0;
    pending_read = -1;
    done_read = -1;
    fork
      u_regs.write(REG_CTRL, 32'h3, resp);
      begin
        do @(negedge clk); while (!(axil_awvalid && axil_awready));
        @(posedge cfg_clk);
        taken = cycle + 2;
        do @(negedge clk); while (!(axil_bvalid && axil_bready));
        @(posedge cfg_clk);
        for (int n = 0; n < 100 && done_read < 0; n++) begin
          u_regs.read(REG_CTRL, value, read_resp);
          if (value[1]) begin
            pending_read = u_regs.accepted_cycle;
          end else begin
            done_read = u_regs.accepted_cycle;
          end
        end
      end
    join

    // A setting written once CTRL[1] reads 0 waits for the next apply, so
    // a load after it shows as a shorter second refresh interval.
    reg_write(REG_REFRESH, REFRESH_UNAPPLIED);
    held_apply_done();

    // edge hit
    load_cycle = last_mode_set() + load_after_mode;
    note($sformatf("apply race: CTRL write aimed at edge %s, taken at cycle %0d with the load edge at cycle %0d: edge %s",
                   name, taken, load_cycle, edge_name((taken - load_cycle) / 2)));
    if (taken - load_cycle != 2 * aim) begin
      fail($sformatf("apply race: CTRL write aimed at edge %s taken %0d cycles from the load edge",
                     name, taken - load_cycle));
    end
    if (resp != RESP_OKAY) begin
      fail($sformatf("apply race: CTRL write aimed at edge %s answered %0d", name, resp));
    end
    if (done_read < 0) begin
      fail($sformatf("apply race, write on edge %s: CTRL[1] still reads 1 after 100 reads", name));
    end

    // REF_EN 1 in the copies
    reg_expect(REG_CTRL, 32'h3, 32'h1, "apply race: CTRL after the apply");
    wait_cycles(1200);
    note($sformatf("apply race, write on edge %s: CTRL[1] last read 1 at cycle %0d and first read 0 at cycle %0d, first REF on channel 0 at cycle %0d",
                   name, pending_read, done_read, ref_cycles[0].size() != 0 ? ref_cycles[0][0] : -1));
    for (int c = 0; c < 4; c++) begin
      if (commands(c, MON_REF) == 0) begin
        fail($sformatf("apply race, write on edge %s: CTRL reads REF_EN 1 and no apply pending, but channel %0d issued no REF in 1200 cycles",
                       name, c));
        continue;
      end
      first_ref = ref_cycles[c][0];
      if (done_read >= 0 && first_ref > done_read + INTERVAL) begin
        fail($sformatf("apply race, write on edge %s: CTRL[1] read 0 at cycle %0d, but channel %0d issued its first REF at cycle %0d, so REF_EN 1 reached the copies at cycle %0d",
                       name, done_read, c, first_ref, first_ref - INTERVAL - 2));
      end
      if (pending_read >= 0 && first_ref < pending_read + INTERVAL + 2) begin
        fail($sformatf("apply race, write on edge %s: channel %0d issued its first REF at cycle %0d, so REF_EN 1 reached the copies at cycle %0d, but CTRL[1] still read 1 at cycle %0d",
                       name, c, first_ref, first_ref - INTERVAL - 2, pending_read));
      end
    end

    // no load after CTRL[1] reads 0
    wait_cycles(INTERVAL);
    for (int c = 0; c < 4; c++) begin
      if (ref_cycles[c].size() >= 2) begin
        gap = int'(ref_cycles[c][1] - ref_cycles[c][0]);
        if (gap != INTERVAL) begin
          fail($sformatf("apply race, write on edge %s: channel %0d refreshed again after %0d cycles, not the applied %0d, so the copies took REFRESH as written after CTRL[1] read 0",
                         name, c, gap, INTERVAL));
        end
      end else if (commands(c, MON_REF) != 0) begin
        fail($sformatf("apply race, write on edge %s: channel %0d issued one REF in %0d cycles", name, c, 1200 + INTERVAL));
      end
    end
    reg_write(REG_REFRESH, REFRESH_RESET);
    apply_settings(1'b0);
  endtask

  // No traffic, refresh running. Then, each after 200 idle cycles, in
  // which every clock gate of the channels and ports closes: a lone read
  // and a lone write on each channel, a queue of reads and writes to one
  // channel at once, and a core reset alone.
  task automatic run_idle();
    localparam int FIRST_BLOCK = 45056;
    localparam int SETTLED = 20480;
    localparam int SPELL = 200;
    start_default();
    backdoor_fill(FIRST_BLOCK, 256);
    backdoor_fill(SETTLED, 128);

    // the eight refreshes owed after reset go out first
    wait_cycles(300);
    monitor_clear();
    wait_cycles(4200);
    for (int c = 0; c < 4; c++) begin
      if (commands(c, MON_ACT) + commands(c, MON_RD) + commands(c, MON_WR) != 0 || data_moved[c]) begin
        fail($sformatf("channel %0d moved data while idle", c));
      end
      if (commands(c, MON_REF) < 3 || commands(c, MON_REF) > 5) begin
        fail($sformatf("channel %0d issued %0d REF in 4200 idle cycles", c, commands(c, MON_REF)));
      end
    end

    // The default interval, 1,040 cycles, has its low four bits at zero,
    // so a reload that missed the upper bits of the timer would show here.
    check_refresh_interval(1040, "while idle");

    // wake from idle
    for (int c = 0; c < 4; c++) begin
      wait_cycles(SPELL);
      void'(read_one(4'(c), block_addr(FIRST_BLOCK + c)));
      wait_quiet(400);
      wait_cycles(SPELL);
      void'(write_full(4'(c), block_addr(FIRST_BLOCK + 4 + c)));
      wait_quiet(400);
    end
    wait_cycles(SPELL);
    for (int n = 0; n < 16; n++) begin
      void'(read_one(4'(n), block_addr(FIRST_BLOCK + 16 + 4 * n)));
      void'(write_full(4'(n), block_addr(FIRST_BLOCK + 128 + 4 * n)));
    end
    wait_quiet(2000);
    dram_check(FIRST_BLOCK, 256);
    u_axi.settle();

    // core reset alone with every gate closed, then a read on each channel
    wait_cycles(SPELL);
    core_reset_begin();
    core_reset_end();
    for (int c = 0; c < 4; c++) begin
      void'(read_one(4'(c), block_addr(FIRST_BLOCK + 16 + c)));
    end
    wait_quiet(400);
  endtask

  // channel 0 busy alone
  task automatic run_one_channel();
    start_default();
    backdoor_fill(0, 4096);
    measured_load("one_channel", 4'h1, 64);
    wait_quiet(4000);
    for (int c = 1; c < 4; c++) begin
      if (commands(c, MON_ACT) + commands(c, MON_RD) + commands(c, MON_WR) != 0 || data_moved[c]) begin
        fail($sformatf("channel %0d moved data with traffic on channel 0 only", c));
      end
    end
    if (commands(0, MON_WR) == 0 || commands(0, MON_RD) == 0) begin
      fail("channel 0 carried no traffic");
    end
    dram_check(0, 4096);
  endtask

  // run selection, watchdog and verdict

  localparam longint WATCHDOG_CYCLES = 60000;
  localparam int STALL_CYCLES = 6000;

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG_CYCLES));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (!u_axi.quiet() && !core_ready_check && cycle - u_axi.last_progress > STALL_CYCLES) begin
      fail($sformatf("no AXI4 handshake for %0d cycles with %0d B and %0d R beats outstanding",
                     STALL_CYCLES, u_axi.b_expect.size(), u_axi.r_expect.size()));
      $display("BENCH FAIL: hang");
      $finish;
    end
  end

  initial begin
    int model_failures;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    u_axi.verbose = $test$plusargs("verbose");
    model_failures = self_check();
    if (model_failures != 0) begin
      fail($sformatf("reference model disagrees with the generated code constants in %0d cases", model_failures));
    end

    case (test_name)
      "workload": run_workload();
      "stream": run_stream();
      "read_stream": run_read_stream();
      "merge": run_merge();
      "errors": run_errors();
      "ordering": run_ordering();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "mbist": run_mbist();
      "registers": run_registers();
      "idle": run_idle();
      "one_channel": run_one_channel();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_quiet(4000);
    if (dram_violations() != 0) begin
      fail($sformatf("the DRAM model reported %0d timing or protocol violations", dram_violations()));
    end
    note($sformatf("run %s ends at cycle %0d", test_name, cycle));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
