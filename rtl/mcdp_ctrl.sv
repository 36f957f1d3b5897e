// Control unit of the top: reset synchronizers, the AXI4-Lite register file on
// cfg_clk, the register bridge, which loads the core's shadow copies of the
// settings, the DRAM command and MBIST registers and the error log.
module mcdp_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        test_mode,

  // core reset: the centre's, and what the other regions copy
  output logic        core_rst_n,
  output logic        core_sync_n,
  output logic        release_next,
  output logic        core_ready,

  // AXI4-Lite
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,

  // settings for the shadow copies beside the partitions, and their load
  output logic        settings_load,
  output logic [64:0] settings,

  // DRAM commands
  output logic [3:0]  dcmd_req,
  output logic [2:0]  dcmd_kind,
  output logic [1:0]  dcmd_bank,
  output logic [12:0] dcmd_addr,
  input  logic [3:0]  dcmd_ack,

  // memory BIST
  output logic [3:0]  bist_start,
  output logic        bist_background,
  input  logic [3:0]  bist_busy,
  input  logic [3:0]  bist_done,
  input  logic [3:0]  bist_refused,
  input  logic [3:0]  bist_fail,
  input  logic [15:0] bist_fail_macro,

  // channel status
  input  logic [3:0]  chan_idle,
  input  logic [3:0]  init_complete,

  // error events
  input  logic [3:0]  err_valid,
  input  logic [3:0]  err_uncorr,
  input  logic [7:0]  err_source,
  input  logic [95:0] err_addr,
  input  logic [63:0] err_syndrome,
  input  logic [3:0]  err_lost,
  input  logic        fold_err_valid,
  input  logic [27:0] fold_err_addr,
  input  logic [6:0]  fold_err_syndrome
);

  // reset synchronizers
  logic bridge_release_next;
  logic core_warn_n;
  logic cfg_warn_n;
  logic cfg_sync_n;

  mcdp_reset_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .warn_n(core_warn_n),
    .rst_out_n(core_sync_n)
  );

  mcdp_reset_sync #(
    .STAGES(3)
  ) u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .warn_n(cfg_warn_n),
    .rst_out_n(cfg_sync_n)
  );

  // register file to bridge
  logic        core_phase;
  logic        core_phase_seen;
  logic        access_req;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic        access_slverr;
  logic [31:0] access_rdata;
  logic        status_ready;
  logic [3:0]  status_init;
  logic [3:0]  status_idle;
  logic        status_dcmd_busy;
  logic        apply_done;
  logic [3:0]  core_events;
  logic        apply_pending;
  logic        set_ref_en;
  logic [3:0]  set_trcd;
  logic [3:0]  set_trp;
  logic [4:0]  set_tras;
  logic [4:0]  set_trc;
  logic [3:0]  set_trrd;
  logic [3:0]  set_twr;
  logic [3:0]  set_twtr;
  logic [5:0]  set_trfc;
  logic [3:0]  set_tmrd;
  logic [3:0]  set_wrlat;
  logic [3:0]  set_rdlat;
  logic [15:0] set_trefi;

  mcdp_regs u_regs (
    .clk(cfg_clk),
    .rst_n(cfg_sync_n),
    .rst_next_n(cfg_warn_n),
    .test_mode(test_mode),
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
    .core_phase(core_phase),
    .core_phase_seen(core_phase_seen),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_slverr(access_slverr),
    .access_rdata(access_rdata),
    .core_ready(status_ready),
    .init_complete(status_init),
    .chan_idle(status_idle),
    .dcmd_busy(status_dcmd_busy),
    .apply_done(apply_done),
    .core_events(core_events),
    .apply_pending(apply_pending),
    .ref_en(set_ref_en),
    .trcd(set_trcd),
    .trp(set_trp),
    .tras(set_tras),
    .trc(set_trc),
    .trrd(set_trrd),
    .twr(set_twr),
    .twtr(set_twtr),
    .trfc(set_trfc),
    .tmrd(set_tmrd),
    .wrlat(set_wrlat),
    .rdlat(set_rdlat),
    .trefi(set_trefi)
  );

  // bridge to the core-domain registers
  logic        dcmd_write;
  logic        mbist_write;
  logic        log_pop_write;
  logic        corr_clear;
  logic        uncorr_clear;
  logic [31:0] dcmd_value;
  logic        dcmd_busy;
  logic        dcmd_done;
  logic [31:0] mbist_status;
  logic        mbist_done;
  logic [31:0] log_status;
  logic [31:0] log_info;
  logic [31:0] log_addr;
  logic [15:0] corr_count;
  logic [15:0] uncorr_count;
  logic        log_event;
  logic        lost_event;

  mcdp_bridge u_bridge (
    .clk(clk),
    .rst_n(core_sync_n),
    .test_mode(test_mode),
    .cfg_clk(cfg_clk),
    .core_warn_n(core_warn_n),
    .cfg_warn_n(cfg_warn_n),
    .cfg_rst_n(cfg_sync_n),
    .release_next(bridge_release_next),
    .core_ready(core_ready),
    .core_phase(core_phase),
    .core_phase_seen(core_phase_seen),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_ack(access_ack),
    .access_slverr(access_slverr),
    .access_rdata(access_rdata),
    .status_ready(status_ready),
    .status_init(status_init),
    .status_idle(status_idle),
    .status_dcmd_busy(status_dcmd_busy),
    .apply_done(apply_done),
    .core_events(core_events),
    .apply_pending(apply_pending),
    .shadow_enable(settings_load),
    .chan_idle(chan_idle),
    .init_complete(init_complete),
    .dcmd_write(dcmd_write),
    .mbist_write(mbist_write),
    .log_pop_write(log_pop_write),
    .corr_clear(corr_clear),
    .uncorr_clear(uncorr_clear),
    .dcmd_value(dcmd_value),
    .dcmd_busy(dcmd_busy),
    .dcmd_done(dcmd_done),
    .mbist_status(mbist_status),
    .mbist_done(mbist_done),
    .log_status(log_status),
    .log_info(log_info),
    .log_addr(log_addr),
    .corr_count(corr_count),
    .uncorr_count(uncorr_count),
    .log_event(log_event),
    .lost_event(lost_event)
  );

  assign settings = {set_ref_en, set_trcd, set_trp, set_tras, set_trc, set_trrd, set_twr, set_twtr, set_trfc,
                     set_tmrd, set_wrlat, set_rdlat, set_trefi};

  // Next state of every region's release copy. The copies have no clear pin
  // and fall on the edge on which the synchronizer's output falls, because
  // its warning was low before that edge, so a reset's assertion reaches the
  // regions on clock edges and its path is timed. While the output is still
  // low they stay low, as a clear would hold them.
  assign release_next = core_sync_n & core_warn_n & bridge_release_next;

  // release of the core reset
  // A single release register for the whole die missed recovery at the slow
  // corner (runs T4 and T5), so every region of the core leaves reset from
  // its own copy of the bridge's released. A copy takes the same next state
  // on the same edge, so the release edge stays where it was and each
  // recovery path stays within its region. This copy
  // releases the centre: the registers below and the top's shared units.
  // keep stops synthesis from merging the copies, whose inputs are the same.
  logic release_centre;

  (* keep *)
  always_ff @(posedge clk) begin
    release_centre <= release_next;
  end

  assign core_rst_n = test_mode ? core_sync_n : release_centre;

  // core-domain registers, released with the channels
  mcdp_ctrl_dcmd u_dcmd (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .write(dcmd_write),
    .wdata(access_wdata),
    .value(dcmd_value),
    .busy(dcmd_busy),
    .done(dcmd_done),
    .dcmd_req(dcmd_req),
    .dcmd_kind(dcmd_kind),
    .dcmd_bank(dcmd_bank),
    .dcmd_addr(dcmd_addr),
    .dcmd_ack(dcmd_ack)
  );

  mcdp_ctrl_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .write(mbist_write),
    .wdata(access_wdata),
    .status(mbist_status),
    .done_event(mbist_done),
    .bist_start(bist_start),
    .bist_background(bist_background),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro)
  );

  mcdp_errlog u_errlog (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .err_valid(err_valid),
    .err_uncorr(err_uncorr),
    .err_source(err_source),
    .err_addr(err_addr),
    .err_syndrome(err_syndrome),
    .err_lost(err_lost),
    .fold_err_valid(fold_err_valid),
    .fold_err_addr(fold_err_addr),
    .fold_err_syndrome(fold_err_syndrome),
    .pop_write(log_pop_write),
    .pop_data(access_wdata[1:0]),
    .corr_clear(corr_clear),
    .uncorr_clear(uncorr_clear),
    .status(log_status),
    .info(log_info),
    .addr(log_addr),
    .corr_count(corr_count),
    .uncorr_count(uncorr_count),
    .log_event(log_event),
    .lost_event(lost_event)
  );

endmodule
