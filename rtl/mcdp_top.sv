// MCDP top level: the AXI4 side and the control unit in the corridor, and
// the four channel partitions with their DFI wired straight to the pins.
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

  // control unit
  logic         core_rst_n;
  logic         core_sync_n;
  logic         release_next;
  logic         core_rst_next_n;
  logic         core_ready;
  logic         settings_load;
  logic [64:0]  settings;

  // each partition's shadow copy of the settings, by field
  logic chan_ref_en [4];
  logic [3:0] chan_trcd [4];
  logic [3:0] chan_trp [4];
  logic [4:0] chan_tras [4];
  logic [4:0] chan_trc [4];
  logic [3:0] chan_trrd [4];
  logic [3:0] chan_twr [4];
  logic [3:0] chan_twtr [4];
  logic [5:0] chan_trfc [4];
  logic [3:0] chan_tmrd [4];
  logic [3:0] chan_wrlat [4];
  logic [3:0] chan_rdlat [4];
  logic [15:0] chan_trefi [4];
  logic [3:0]   dcmd_req;
  logic [2:0]   dcmd_kind;
  logic [1:0]   dcmd_bank;
  logic [12:0]  dcmd_addr;
  logic [3:0]   bist_start;
  logic         bist_background;
  logic         fold_err_valid;
  logic [27:0]  fold_err_addr;
  logic [6:0]   fold_err_syndrome;

  // partition outputs as they leave the partitions
  logic [3:0]   chan_dcmd_ack;
  logic [3:0]   chan_bist_busy;
  logic [3:0]   chan_bist_done;
  logic [3:0]   chan_bist_refused;
  logic [3:0]   chan_bist_fail;
  logic [15:0]  chan_bist_fail_macro;
  logic [3:0]   chan_idle;
  logic [3:0]   chan_err_valid;
  logic [3:0]   chan_err_uncorr;
  logic [7:0]   chan_err_source;
  logic [95:0]  chan_err_addr;
  logic [63:0]  chan_err_syndrome;
  logic [3:0]   chan_err_lost;
  logic [3:0]   init_complete;

  // the same, registered at the top
  logic [3:0]   dcmd_ack;
  logic [3:0]   bist_busy;
  logic [3:0]   bist_done;
  logic [3:0]   bist_refused;
  logic [3:0]   bist_fail;
  logic [15:0]  bist_fail_macro;
  logic [3:0]   idle;
  logic [3:0]   err_valid;
  logic [3:0]   err_uncorr;
  logic [7:0]   err_source;
  logic [95:0]  err_addr;
  logic [63:0]  err_syndrome;
  logic [3:0]   err_lost;
  logic [3:0]   init_complete_q;

  assign init_complete = {dfi3_init_complete, dfi2_init_complete, dfi1_init_complete, dfi0_init_complete};

  mcdp_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .core_sync_n(core_sync_n),
    .release_next(release_next),
    .settings_load(settings_load),
    .settings(settings),
    .core_ready(core_ready),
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
    .dcmd_req(dcmd_req),
    .dcmd_kind(dcmd_kind),
    .dcmd_bank(dcmd_bank),
    .dcmd_addr(dcmd_addr),
    .dcmd_ack(dcmd_ack),
    .bist_start(bist_start),
    .bist_background(bist_background),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro),
    .chan_idle(idle),
    .init_complete(init_complete_q),
    .err_valid(err_valid),
    .err_uncorr(err_uncorr),
    .err_source(err_source),
    .err_addr(err_addr),
    .err_syndrome(err_syndrome),
    .err_lost(err_lost),
    .fold_err_valid(fold_err_valid),
    .fold_err_addr(fold_err_addr),
    .fold_err_syndrome(fold_err_syndrome)
  );

  // The AXI4 readies and valids clear synchronously, on the edge on which
  // the centre's reset falls, and need its value after the next edge.
  assign core_rst_next_n = test_mode ? core_sync_n : release_next;

  // Every partition output is registered again here, because the corridor
  // wire from the farthest partition takes about a quarter of the cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dcmd_ack <= 4'b0000;
      bist_busy <= 4'b0000;
      bist_done <= 4'b0000;
      bist_refused <= 4'b0000;
      bist_fail <= 4'b0000;
      bist_fail_macro <= 16'h0000;
      idle <= 4'b0000;
      err_valid <= 4'b0000;
      err_lost <= 4'b0000;
    end else begin
      dcmd_ack <= chan_dcmd_ack;
      bist_busy <= chan_bist_busy;
      bist_done <= chan_bist_done;
      bist_refused <= chan_bist_refused;
      bist_fail <= chan_bist_fail;
      bist_fail_macro <= chan_bist_fail_macro;
      idle <= chan_idle;
      err_valid <= chan_err_valid;
      err_lost <= chan_err_lost;
    end
  end

  // PHY status, kept through a core reset
  always_ff @(posedge clk) begin
    init_complete_q <= init_complete;
  end

  // error event fields, loaded only with an event
  for (genvar c = 0; c < 4; c++) begin : g_err
    logic        err_clk;
    logic        uncorr;
    logic [1:0]  source;
    logic [23:0] address;
    logic [15:0] syndrome;

    mcdp_clock_gate u_gate (
      .clk(clk),
      .enable(chan_err_valid[c]),
      .test_enable(test_mode),
      .gated_clk(err_clk)
    );

    always_ff @(posedge err_clk) begin
      uncorr <= chan_err_uncorr[c];
      source <= chan_err_source[2*c +: 2];
      address <= chan_err_addr[24*c +: 24];
      syndrome <= chan_err_syndrome[16*c +: 16];
    end

    assign err_uncorr[c] = uncorr;
    assign err_source[2*c +: 2] = source;
    assign err_addr[24*c +: 24] = address;
    assign err_syndrome[16*c +: 16] = syndrome;
  end

  // write address and data
  logic         alloc_waiting;
  logic         alloc_valid;
  logic         alloc_ready;
  logic [3:0]   alloc_id;
  logic [4:0]   alloc_tag;
  logic         done_valid;
  logic [4:0]   done_tag;
  logic         done_last;
  logic         done_fault;
  logic         done_sent;
  logic [1:0]   done_channel;
  logic [3:0]   queue_ready;
  logic [3:0]   width_ready;
  logic         write_beat_send;
  logic [155:0] write_beat_words;
  logic [15:0]  write_beat_strb;
  logic         write_beat_partial;
  logic [21:0]  write_beat_burst;
  logic [3:0]   write_beat_ahead;

  mcdp_axi_write #(
    .TAG_BITS(5)
  ) u_axi_write (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_next_n(core_rst_next_n),
    .test_mode(test_mode),
    .core_ready(core_ready),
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
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .alloc_waiting(alloc_waiting),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_id(alloc_id),
    .alloc_tag(alloc_tag),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_last(done_last),
    .done_fault(done_fault),
    .done_sent(done_sent),
    .done_channel(done_channel),
    .chan_ready(width_ready & queue_ready),
    .beat_send(write_beat_send),
    .beat_words(write_beat_words),
    .beat_strb(write_beat_strb),
    .beat_partial(write_beat_partial),
    .beat_burst(write_beat_burst),
    .beat_ahead(write_beat_ahead),
    .fold_err_valid(fold_err_valid),
    .fold_err_addr(fold_err_addr),
    .fold_err_syndrome(fold_err_syndrome)
  );

  // write responses
  logic [3:0]   wrsp_valid;
  logic [3:0]   wrsp_uncorr;

  mcdp_bresp #(
    .TAG_BITS(5),
    .QUEUE_BITS(4)
  ) u_bresp (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_next_n(core_rst_next_n),
    .test_mode(test_mode),
    .alloc_waiting(alloc_waiting),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_id(alloc_id),
    .alloc_tag(alloc_tag),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_last(done_last),
    .done_fault(done_fault),
    .done_sent(done_sent),
    .done_channel(done_channel),
    .beat_ahead(write_beat_ahead),
    .queue_ready(queue_ready),
    .wrsp_valid(wrsp_valid),
    .wrsp_uncorr(wrsp_uncorr),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready)
  );

  // read address
  logic         read_beat_valid;
  logic         read_beat_ready;
  logic [1:0]   read_beat_channel;
  logic [21:0]  read_beat_burst;
  logic [3:0]   read_beat_id;
  logic         read_beat_last;
  logic [6:0]   read_beat_term;
  logic [3:0]   read_beat_ahead;
  logic         order_ready;
  logic [3:0]   read_port_ready;

  mcdp_axi_read u_axi_read (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_next_n(core_rst_next_n),
    .test_mode(test_mode),
    .core_ready(core_ready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .beat_valid(read_beat_valid),
    .beat_ready(read_beat_ready),
    .beat_channel(read_beat_channel),
    .beat_burst(read_beat_burst),
    .beat_id(read_beat_id),
    .beat_last(read_beat_last),
    .beat_term(read_beat_term),
    .beat_ahead(read_beat_ahead)
  );

  // another AR waiting at the pins, registered here and again at each port
  logic         ar_waiting;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ar_waiting <= 1'b0;
    end else begin
      ar_waiting <= axi_arvalid;
    end
  end

  // read beat to its port and the order queue
  assign read_beat_ready = order_ready && read_port_ready[read_beat_channel];

  // read data in request order
  logic [3:0]   read_valid;
  logic [623:0] read_words;
  logic [15:0]  read_uncorr;
  logic [3:0]   read_ahead;
  logic [3:0]   read_pop;

  mcdp_read_order #(
    .POINTER_BITS(6)
  ) u_read_order (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_next_n(core_rst_next_n),
    .test_mode(test_mode),
    .push_waiting(read_beat_valid),
    .push_valid(read_beat_valid && read_port_ready[read_beat_channel]),
    .push_ready(order_ready),
    .push_channel(read_beat_channel),
    .push_id(read_beat_id),
    .push_last(read_beat_last),
    .push_term(read_beat_term),
    .beat_valid(read_valid),
    .beat_words(read_words),
    .beat_uncorr(read_uncorr),
    .beat_ahead(read_ahead),
    .beat_pop(read_pop),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_ruser(axi_ruser),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // channel ports, placed at the centre
  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [3:0]   req_write;
  logic [3:0]   req_partial;
  logic [21:0]  req_addr [4];
  logic [3:0]   wd_valid;
  logic [3:0]   wd_ready;
  logic [38:0]  wd_word [4];
  logic [3:0]   wd_strb [4];
  logic [3:0]   rd_valid;
  logic [3:0]   rd_ready;
  logic [38:0]  rd_word [4];
  logic [3:0]   rd_uncorr;
  logic [3:0]   port_rst_n;

  for (genvar c = 0; c < 4; c++) begin : g_port
    logic        write_req_valid;
    logic        write_req_take;
    logic        write_req_partial;
    logic [21:0] write_req_burst;
    logic        write_busy;
    logic        write_coming;
    logic        read_coming;
    logic        read_more;
    logic        read_stream;
    logic        read_arrive;
    logic        read_push;
    logic [6:0]  read_count;
    logic        settle;
    logic        port_enable;
    logic        port_clk;
    logic        release_port;

    // port reset, from this region's own copy of the release
    (* keep *)
    always_ff @(posedge clk) begin
      release_port <= release_next;
    end

    assign port_rst_n[c] = test_mode ? core_sync_n : release_port;

    // Port clock gate, opened by registers of the port alone. write_coming
    // and read_coming are set while the fold stage or the read burst
    // generator holds a beat for this port. They are worked out a cycle
    // ahead, so the corridor wires end at their inputs and not at the gate,
    // and the port takes its beats through them. Reads are counted from
    // their push into the order queue to their pop, so the words from the
    // partition always find the gate open. settle gives the ready registers
    // their first edge after reset. read_more (a read beat for any port) and
    // read_stream (another AR at the pins) only steer the port's runs
    // (mcdp_top_req) and open no gate.
    always_ff @(posedge clk or negedge port_rst_n[c]) begin
      if (!port_rst_n[c]) begin
        write_coming <= 1'b0;
        read_coming <= 1'b0;
        read_more <= 1'b0;
        read_stream <= 1'b0;
      end else begin
        write_coming <= write_beat_ahead[c];
        read_coming <= read_beat_ahead[c];
        read_more <= |read_beat_ahead;
        read_stream <= ar_waiting;
      end
    end

    assign read_arrive = read_coming && order_ready;
    assign read_push = read_arrive && read_port_ready[c];
    assign port_enable = settle || write_coming || write_busy || req_valid[c] || read_coming || (read_count != 7'd0);

    mcdp_clock_gate u_gate (
      .clk(clk),
      .enable(port_enable),
      .test_enable(test_mode),
      .gated_clk(port_clk)
    );

    // reads in flight, at most the 64 entries of the order queue
    always_ff @(posedge port_clk or negedge port_rst_n[c]) begin
      if (!port_rst_n[c]) begin
        settle <= 1'b1;
        read_count <= 7'd0;
      end else begin
        settle <= 1'b0;
        read_count <= read_count + 7'(read_push) - 7'(read_pop[c]);
      end
    end

    // checks, from the first core reset on, as in the read ordering
    logic checking = 1'b0;

    always_ff @(posedge clk) begin
      if (!port_rst_n[c]) begin
        checking <= 1'b1;
      end else if (checking) begin
        assert (!rd_valid[c] || (read_count != 7'd0));
        assert (!done_valid || (write_coming == (done_channel == 2'(c))));
        assert (read_coming == (read_beat_valid && (read_beat_channel == 2'(c))));
        assert (read_more == read_beat_valid);
      end
    end

    mcdp_width_wr u_width_wr (
      .clk(port_clk),
      .rst_n(port_rst_n[c]),
      .test_mode(test_mode),
      .in_coming(write_coming),
      .in_valid(write_coming && write_beat_send),
      .in_ready(width_ready[c]),
      .in_words(write_beat_words),
      .in_strb(write_beat_strb),
      .in_partial(write_beat_partial),
      .in_burst(write_beat_burst),
      .req_valid(write_req_valid),
      .req_take(write_req_take),
      .req_partial(write_req_partial),
      .req_burst(write_req_burst),
      .wd_valid(wd_valid[c]),
      .wd_ready(wd_ready[c]),
      .wd_word(wd_word[c]),
      .wd_strb(wd_strb[c]),
      .busy(write_busy)
    );

    mcdp_top_req u_req (
      .clk(port_clk),
      .rst_n(port_rst_n[c]),
      .test_mode(test_mode),
      .read_coming(read_coming),
      .read_more(read_more),
      .read_stream(read_stream),
      .read_valid(read_arrive),
      .read_ready(read_port_ready[c]),
      .read_burst(read_beat_burst),
      .write_valid(write_req_valid),
      .write_busy(write_busy),
      .write_take(write_req_take),
      .write_partial(write_req_partial),
      .write_burst(write_req_burst),
      .req_valid(req_valid[c]),
      .req_ready(req_ready[c]),
      .req_write(req_write[c]),
      .req_partial(req_partial[c]),
      .req_addr(req_addr[c])
    );

    mcdp_width_rd u_width_rd (
      .clk(port_clk),
      .rst_n(port_rst_n[c]),
      .test_mode(test_mode),
      .rd_valid(rd_valid[c]),
      .rd_ready(rd_ready[c]),
      .rd_word(rd_word[c]),
      .rd_uncorr(rd_uncorr[c]),
      .beat_valid(read_valid[c]),
      .beat_pop(read_pop[c]),
      .beat_words(read_words[156*c +: 156]),
      .beat_uncorr(read_uncorr[4*c +: 4]),
      .beat_ahead(read_ahead[c])
    );
  end

  // The flow stitches the top's own chains later.
  assign scan_out[1:0] = 2'b00;

  // partition resets, each from its own copy of the centre's release
  // beside the partition's rst_n pin
  logic [3:0]   chan_rst_n;

  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic release_chan;

    (* keep *)
    always_ff @(posedge clk) begin
      release_chan <= release_next;
    end

    assign chan_rst_n[c] = test_mode ? core_sync_n : release_chan;

    // The settings' shadow copy of this partition sits beside it, so that
    // the long wire from the register file ends at a register and not in
    // the partition's logic.
    logic [64:0] settings_copy;

    mcdp_settings u_settings (
      .clk(clk),
      .rst_n(core_sync_n),
      .test_mode(test_mode),
      .load(settings_load),
      .next(settings),
      .value(settings_copy)
    );

    assign {chan_ref_en[c], chan_trcd[c], chan_trp[c], chan_tras[c], chan_trc[c], chan_trrd[c], chan_twr[c], chan_twtr[c], chan_trfc[c], chan_tmrd[c], chan_wrlat[c], chan_rdlat[c], chan_trefi[c]} = settings_copy;
  end

  // Checks, from the first core reset on and through every reset. Each
  // region's reset must follow the centre's on every edge, which shows a
  // copy with the wrong next state or reset.
  logic reset_checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      reset_checking <= 1'b1;
    end
    if (reset_checking) begin
      assert (port_rst_n == {4{core_rst_n}});
      assert (chan_rst_n == {4{core_rst_n}});
    end
  end

  // partitions, DFI straight to the pins

  mcdp_chan u_chan0 (
    .clk(clk),
    .rst_n(chan_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 +: 2]),
    .scan_out(scan_out[2 +: 2]),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_write(req_write[0]),
    .req_partial(req_partial[0]),
    .req_addr(req_addr[0]),
    .wd_valid(wd_valid[0]),
    .wd_ready(wd_ready[0]),
    .wd_word(wd_word[0]),
    .wd_strb(wd_strb[0]),
    .rd_valid(rd_valid[0]),
    .rd_ready(rd_ready[0]),
    .rd_word(rd_word[0]),
    .rd_uncorr(rd_uncorr[0]),
    .wrsp_valid(wrsp_valid[0]),
    .wrsp_uncorr(wrsp_uncorr[0]),
    .err_valid(chan_err_valid[0]),
    .err_uncorr(chan_err_uncorr[0]),
    .err_source(chan_err_source[0 +: 2]),
    .err_addr(chan_err_addr[0 +: 24]),
    .err_syndrome(chan_err_syndrome[0 +: 16]),
    .err_lost(chan_err_lost[0]),
    .cfg_trcd(chan_trcd[0]),
    .cfg_trp(chan_trp[0]),
    .cfg_tras(chan_tras[0]),
    .cfg_trc(chan_trc[0]),
    .cfg_trrd(chan_trrd[0]),
    .cfg_twr(chan_twr[0]),
    .cfg_twtr(chan_twtr[0]),
    .cfg_trfc(chan_trfc[0]),
    .cfg_tmrd(chan_tmrd[0]),
    .cfg_wrlat(chan_wrlat[0]),
    .cfg_rdlat(chan_rdlat[0]),
    .cfg_trefi(chan_trefi[0]),
    .cfg_ref_en(chan_ref_en[0]),
    .dcmd_req(dcmd_req[0]),
    .dcmd_kind(dcmd_kind),
    .dcmd_bank(dcmd_bank),
    .dcmd_addr(dcmd_addr),
    .dcmd_ack(chan_dcmd_ack[0]),
    .bist_start(bist_start[0]),
    .bist_background(bist_background),
    .bist_busy(chan_bist_busy[0]),
    .bist_done(chan_bist_done[0]),
    .bist_refused(chan_bist_refused[0]),
    .bist_fail(chan_bist_fail[0]),
    .bist_fail_macro(chan_bist_fail_macro[0 +: 4]),
    .idle(chan_idle[0]),
    .dfi_address(dfi0_address),
    .dfi_bank(dfi0_bank),
    .dfi_cs_n(dfi0_cs_n),
    .dfi_ras_n(dfi0_ras_n),
    .dfi_cas_n(dfi0_cas_n),
    .dfi_we_n(dfi0_we_n),
    .dfi_cke(dfi0_cke),
    .dfi_wrdata(dfi0_wrdata),
    .dfi_wrdata_en(dfi0_wrdata_en),
    .dfi_rddata_en(dfi0_rddata_en),
    .dfi_rddata(dfi0_rddata),
    .dfi_rddata_valid(dfi0_rddata_valid),
    .dfi_init_start(dfi0_init_start),
    .dfi_init_complete(dfi0_init_complete)
  );

  mcdp_chan u_chan1 (
    .clk(clk),
    .rst_n(chan_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 +: 2]),
    .scan_out(scan_out[4 +: 2]),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_write(req_write[1]),
    .req_partial(req_partial[1]),
    .req_addr(req_addr[1]),
    .wd_valid(wd_valid[1]),
    .wd_ready(wd_ready[1]),
    .wd_word(wd_word[1]),
    .wd_strb(wd_strb[1]),
    .rd_valid(rd_valid[1]),
    .rd_ready(rd_ready[1]),
    .rd_word(rd_word[1]),
    .rd_uncorr(rd_uncorr[1]),
    .wrsp_valid(wrsp_valid[1]),
    .wrsp_uncorr(wrsp_uncorr[1]),
    .err_valid(chan_err_valid[1]),
    .err_uncorr(chan_err_uncorr[1]),
    .err_source(chan_err_source[2 +: 2]),
    .err_addr(chan_err_addr[24 +: 24]),
    .err_syndrome(chan_err_syndrome[16 +: 16]),
    .err_lost(chan_err_lost[1]),
    .cfg_trcd(chan_trcd[1]),
    .cfg_trp(chan_trp[1]),
    .cfg_tras(chan_tras[1]),
    .cfg_trc(chan_trc[1]),
    .cfg_trrd(chan_trrd[1]),
    .cfg_twr(chan_twr[1]),
    .cfg_twtr(chan_twtr[1]),
    .cfg_trfc(chan_trfc[1]),
    .cfg_tmrd(chan_tmrd[1]),
    .cfg_wrlat(chan_wrlat[1]),
    .cfg_rdlat(chan_rdlat[1]),
    .cfg_trefi(chan_trefi[1]),
    .cfg_ref_en(chan_ref_en[1]),
    .dcmd_req(dcmd_req[1]),
    .dcmd_kind(dcmd_kind),
    .dcmd_bank(dcmd_bank),
    .dcmd_addr(dcmd_addr),
    .dcmd_ack(chan_dcmd_ack[1]),
    .bist_start(bist_start[1]),
    .bist_background(bist_background),
    .bist_busy(chan_bist_busy[1]),
    .bist_done(chan_bist_done[1]),
    .bist_refused(chan_bist_refused[1]),
    .bist_fail(chan_bist_fail[1]),
    .bist_fail_macro(chan_bist_fail_macro[4 +: 4]),
    .idle(chan_idle[1]),
    .dfi_address(dfi1_address),
    .dfi_bank(dfi1_bank),
    .dfi_cs_n(dfi1_cs_n),
    .dfi_ras_n(dfi1_ras_n),
    .dfi_cas_n(dfi1_cas_n),
    .dfi_we_n(dfi1_we_n),
    .dfi_cke(dfi1_cke),
    .dfi_wrdata(dfi1_wrdata),
    .dfi_wrdata_en(dfi1_wrdata_en),
    .dfi_rddata_en(dfi1_rddata_en),
    .dfi_rddata(dfi1_rddata),
    .dfi_rddata_valid(dfi1_rddata_valid),
    .dfi_init_start(dfi1_init_start),
    .dfi_init_complete(dfi1_init_complete)
  );

  mcdp_chan u_chan2 (
    .clk(clk),
    .rst_n(chan_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6 +: 2]),
    .scan_out(scan_out[6 +: 2]),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_write(req_write[2]),
    .req_partial(req_partial[2]),
    .req_addr(req_addr[2]),
    .wd_valid(wd_valid[2]),
    .wd_ready(wd_ready[2]),
    .wd_word(wd_word[2]),
    .wd_strb(wd_strb[2]),
    .rd_valid(rd_valid[2]),
    .rd_ready(rd_ready[2]),
    .rd_word(rd_word[2]),
    .rd_uncorr(rd_uncorr[2]),
    .wrsp_valid(wrsp_valid[2]),
    .wrsp_uncorr(wrsp_uncorr[2]),
    .err_valid(chan_err_valid[2]),
    .err_uncorr(chan_err_uncorr[2]),
    .err_source(chan_err_source[4 +: 2]),
    .err_addr(chan_err_addr[48 +: 24]),
    .err_syndrome(chan_err_syndrome[32 +: 16]),
    .err_lost(chan_err_lost[2]),
    .cfg_trcd(chan_trcd[2]),
    .cfg_trp(chan_trp[2]),
    .cfg_tras(chan_tras[2]),
    .cfg_trc(chan_trc[2]),
    .cfg_trrd(chan_trrd[2]),
    .cfg_twr(chan_twr[2]),
    .cfg_twtr(chan_twtr[2]),
    .cfg_trfc(chan_trfc[2]),
    .cfg_tmrd(chan_tmrd[2]),
    .cfg_wrlat(chan_wrlat[2]),
    .cfg_rdlat(chan_rdlat[2]),
    .cfg_trefi(chan_trefi[2]),
    .cfg_ref_en(chan_ref_en[2]),
    .dcmd_req(dcmd_req[2]),
    .dcmd_kind(dcmd_kind),
    .dcmd_bank(dcmd_bank),
    .dcmd_addr(dcmd_addr),
    .dcmd_ack(chan_dcmd_ack[2]),
    .bist_start(bist_start[2]),
    .bist_background(bist_background),
    .bist_busy(chan_bist_busy[2]),
    .bist_done(chan_bist_done[2]),
    .bist_refused(chan_bist_refused[2]),
    .bist_fail(chan_bist_fail[2]),
    .bist_fail_macro(chan_bist_fail_macro[8 +: 4]),
    .idle(chan_idle[2]),
    .dfi_address(dfi2_address),
    .dfi_bank(dfi2_bank),
    .dfi_cs_n(dfi2_cs_n),
    .dfi_ras_n(dfi2_ras_n),
    .dfi_cas_n(dfi2_cas_n),
    .dfi_we_n(dfi2_we_n),
    .dfi_cke(dfi2_cke),
    .dfi_wrdata(dfi2_wrdata),
    .dfi_wrdata_en(dfi2_wrdata_en),
    .dfi_rddata_en(dfi2_rddata_en),
    .dfi_rddata(dfi2_rddata),
    .dfi_rddata_valid(dfi2_rddata_valid),
    .dfi_init_start(dfi2_init_start),
    .dfi_init_complete(dfi2_init_complete)
  );

  mcdp_chan u_chan3 (
    .clk(clk),
    .rst_n(chan_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[8 +: 2]),
    .scan_out(scan_out[8 +: 2]),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_write(req_write[3]),
    .req_partial(req_partial[3]),
    .req_addr(req_addr[3]),
    .wd_valid(wd_valid[3]),
    .wd_ready(wd_ready[3]),
    .wd_word(wd_word[3]),
    .wd_strb(wd_strb[3]),
    .rd_valid(rd_valid[3]),
    .rd_ready(rd_ready[3]),
    .rd_word(rd_word[3]),
    .rd_uncorr(rd_uncorr[3]),
    .wrsp_valid(wrsp_valid[3]),
    .wrsp_uncorr(wrsp_uncorr[3]),
    .err_valid(chan_err_valid[3]),
    .err_uncorr(chan_err_uncorr[3]),
    .err_source(chan_err_source[6 +: 2]),
    .err_addr(chan_err_addr[72 +: 24]),
    .err_syndrome(chan_err_syndrome[48 +: 16]),
    .err_lost(chan_err_lost[3]),
    .cfg_trcd(chan_trcd[3]),
    .cfg_trp(chan_trp[3]),
    .cfg_tras(chan_tras[3]),
    .cfg_trc(chan_trc[3]),
    .cfg_trrd(chan_trrd[3]),
    .cfg_twr(chan_twr[3]),
    .cfg_twtr(chan_twtr[3]),
    .cfg_trfc(chan_trfc[3]),
    .cfg_tmrd(chan_tmrd[3]),
    .cfg_wrlat(chan_wrlat[3]),
    .cfg_rdlat(chan_rdlat[3]),
    .cfg_trefi(chan_trefi[3]),
    .cfg_ref_en(chan_ref_en[3]),
    .dcmd_req(dcmd_req[3]),
    .dcmd_kind(dcmd_kind),
    .dcmd_bank(dcmd_bank),
    .dcmd_addr(dcmd_addr),
    .dcmd_ack(chan_dcmd_ack[3]),
    .bist_start(bist_start[3]),
    .bist_background(bist_background),
    .bist_busy(chan_bist_busy[3]),
    .bist_done(chan_bist_done[3]),
    .bist_refused(chan_bist_refused[3]),
    .bist_fail(chan_bist_fail[3]),
    .bist_fail_macro(chan_bist_fail_macro[12 +: 4]),
    .idle(chan_idle[3]),
    .dfi_address(dfi3_address),
    .dfi_bank(dfi3_bank),
    .dfi_cs_n(dfi3_cs_n),
    .dfi_ras_n(dfi3_ras_n),
    .dfi_cas_n(dfi3_cas_n),
    .dfi_we_n(dfi3_we_n),
    .dfi_cke(dfi3_cke),
    .dfi_wrdata(dfi3_wrdata),
    .dfi_wrdata_en(dfi3_wrdata_en),
    .dfi_rddata_en(dfi3_rddata_en),
    .dfi_rddata(dfi3_rddata),
    .dfi_rddata_valid(dfi3_rddata_valid),
    .dfi_init_start(dfi3_init_start),
    .dfi_init_complete(dfi3_init_complete)
  );

endmodule
