// Channel partition. Requests are decoded one at a time into the in-order
// command queue, the merge entries and the route of their write data; the
// write converter's words go to the write queue or through the merge, and
// the formatter takes the queue head, or a finished merge, to the DFI.
// Returned words go to the return buffer and the read converter, or back into
// their merge entry. Everything but the input buffers, the formatter and the
// idle detect runs on a root clock gate that closes while the channel has
// nothing to do. The formatter has a gate of its own, which leaves only the
// low bits of its refresh timer, its command register, the read-data valid
// and the command wait on the free clock.
module mcdp_chan #(
  parameter int MERGE_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // requests, one per beat
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic        req_partial,
  input  logic [21:0] req_addr,

  // write data, four lane words per write beat, lane 0 first
  input  logic        wd_valid,
  output logic        wd_ready,
  input  logic [38:0] wd_word,
  input  logic [3:0]  wd_strb,

  // read data, four lane words per read beat, lane 0 first
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [38:0] rd_word,
  output logic        rd_uncorr,

  // write status, one per accepted write beat
  output logic        wrsp_valid,
  output logic        wrsp_uncorr,

  // error events
  output logic        err_valid,
  output logic        err_uncorr,
  output logic [1:0]  err_source,
  output logic [23:0] err_addr,
  output logic [15:0] err_syndrome,
  output logic        err_lost,

  // DRAM timings from the shadow registers
  input  logic [3:0]  cfg_trcd,
  input  logic [3:0]  cfg_trp,
  input  logic [4:0]  cfg_tras,
  input  logic [4:0]  cfg_trc,
  input  logic [3:0]  cfg_trrd,
  input  logic [3:0]  cfg_twr,
  input  logic [3:0]  cfg_twtr,
  input  logic [5:0]  cfg_trfc,
  input  logic [3:0]  cfg_tmrd,
  input  logic [3:0]  cfg_wrlat,
  input  logic [3:0]  cfg_rdlat,
  input  logic [15:0] cfg_trefi,
  input  logic        cfg_ref_en,

  // software DRAM command
  input  logic        dcmd_req,
  input  logic [2:0]  dcmd_kind,
  input  logic [1:0]  dcmd_bank,
  input  logic [12:0] dcmd_addr,
  output logic        dcmd_ack,

  // memory BIST
  input  logic        bist_start,
  input  logic        bist_background,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_refused,
  output logic        bist_fail,
  output logic [3:0]  bist_fail_macro,

  output logic        idle,

  // DFI
  output logic [12:0] dfi_address,
  output logic [1:0]  dfi_bank,
  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic        dfi_cke,
  output logic [47:0] dfi_wrdata,
  output logic        dfi_wrdata_en,
  output logic        dfi_rddata_en,
  input  logic [47:0] dfi_rddata,
  input  logic        dfi_rddata_valid,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete
);

  localparam int ROUTE_DEPTH = 4;
  localparam int CMDQ_DEPTH = 8;
  localparam int READS_IN_FLIGHT = 8;

  // The flow stitches the partition's two chains.
  assign scan_out = 2'b00;

  // root clock gate
  logic root_enable;
  logic wake;
  logic gated_clk;

  mcdp_clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // input buffers, on the free clock
  logic        mbist_busy;
  logic        req_head_valid;
  logic        req_head_pop;
  logic        req_head_write;
  logic        req_head_partial;
  logic [21:0] req_head_addr;
  logic        wd_head_valid;
  logic        wd_head_pop;
  logic [38:0] wd_head_word;
  logic [3:0]  wd_head_strb;
  logic        fmt_quiet_done;
  logic        intake_hold;

  // no request is taken before the formatter's quiet window has passed
  assign intake_hold = mbist_busy || !fmt_quiet_done;

  mcdp_chan_intake #(
    .WIDTH(24)
  ) u_req_intake (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(intake_hold),
    .in_valid(req_valid),
    .in_ready(req_ready),
    .in_data({req_write, req_partial, req_addr}),
    .out_valid(req_head_valid),
    .out_pop(req_head_pop),
    .out_data({req_head_write, req_head_partial, req_head_addr})
  );

  mcdp_chan_intake #(
    .WIDTH(43)
  ) u_wd_intake (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(intake_hold),
    .in_valid(wd_valid),
    .in_ready(wd_ready),
    .in_data({wd_strb, wd_word}),
    .out_valid(wd_head_valid),
    .out_pop(wd_head_pop),
    .out_data({wd_head_strb, wd_head_word})
  );

  // MBIST start, held until the gated side has seen it
  logic bist_start_q;
  logic bist_background_q;
  logic bist_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      bist_background_q <= 1'b0;
      bist_pending <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
      bist_background_q <= bist_background;
      bist_pending <= bist_start_q || (bist_pending && !root_enable);
    end
  end

  // request decode
  logic [MERGE_ENTRIES-1:0] entry_match;
  logic [MERGE_ENTRIES-1:0] entry_valid;
  logic [MERGE_ENTRIES-1:0] entry_joinable;
  logic [MERGE_ENTRIES-1:0] entry_freed;
  logic [MERGE_ENTRIES-1:0] entry_close;
  logic                     entry_free_valid;
  logic [4:0]               entry_free;
  logic                     alloc_en;
  logic [4:0]               alloc_entry;
  logic                     join_en;
  logic [4:0]               join_entry;
  logic                     decode_hold;
  logic                     decode_pop;
  logic                     decode_busy;
  logic                     cmd_room;
  logic                     cmd_push;
  logic [1:0]               cmd_push_kind;
  logic [5:0]               cmd_push_slot;
  logic [MERGE_ENTRIES-1:0] cmd_push_wait;
  logic                     wq_alloc_valid;
  logic [5:0]               wq_alloc_slot;
  logic                     wq_alloc_take;
  logic                     route_room;
  logic                     route_push;
  logic                     route_merge;
  logic [5:0]               route_slot;

  assign decode_hold = mbist_busy || bist_start_q || bist_pending;
  assign req_head_pop = decode_pop && root_enable;

  mcdp_chan_decode #(
    .ENTRIES(MERGE_ENTRIES)
  ) u_decode (
    .clk(gated_clk),
    .rst_n(rst_n),
    .hold(decode_hold),
    .req_valid(req_head_valid && root_enable),
    .req_pop(decode_pop),
    .req_write(req_head_write),
    .req_partial(req_head_partial),
    .match(entry_match),
    .entry_valid(entry_valid),
    .joinable(entry_joinable),
    .freed(entry_freed),
    .free_valid(entry_free_valid),
    .free_entry(entry_free),
    .alloc_en(alloc_en),
    .alloc_entry(alloc_entry),
    .join_en(join_en),
    .join_entry(join_entry),
    .close(entry_close),
    .cmd_room(cmd_room),
    .cmd_push(cmd_push),
    .cmd_kind(cmd_push_kind),
    .cmd_slot(cmd_push_slot),
    .cmd_wait(cmd_push_wait),
    .wq_alloc_valid(wq_alloc_valid),
    .wq_alloc_slot(wq_alloc_slot),
    .wq_alloc_take(wq_alloc_take),
    .route_room(route_room),
    .route_push(route_push),
    .route_merge(route_merge),
    .route_slot(route_slot),
    .busy(decode_busy)
  );

  // write converter
  logic        wconv_in_valid;
  logic        wconv_in_ready;
  logic        wconv_out_valid;
  logic        wconv_out_ready;
  logic [47:0] wconv_out_word;
  logic        wconv_out_poison;
  logic [3:0]  wconv_out_strb;
  logic        wconv_out_corrected;
  logic [6:0]  wconv_out_syndrome;

  assign wconv_in_valid = wd_head_valid && root_enable;
  assign wd_head_pop = wconv_in_valid && wconv_in_ready;

  mcdp_wconv u_wconv (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(wconv_in_valid),
    .in_ready(wconv_in_ready),
    .in_word(wd_head_word),
    .in_strb(wd_head_strb),
    .out_valid(wconv_out_valid),
    .out_ready(wconv_out_ready),
    .out_word(wconv_out_word),
    .out_poison(wconv_out_poison),
    .out_strb(wconv_out_strb),
    .out_corrected(wconv_out_corrected),
    .out_syndrome(wconv_out_syndrome)
  );

  // route of converted words
  logic        wq_wr_en;
  logic [5:0]  wq_wr_slot;
  logic [1:0]  wq_wr_word;
  logic [47:0] wq_wr_data;
  logic        new_valid;
  logic        new_ready;
  logic [4:0]  new_entry;
  logic [1:0]  new_word;
  logic [47:0] new_data;
  logic        new_poison;
  logic [3:0]  new_strb;
  logic        credit_en;
  logic        write_event_valid;
  logic        write_event_uncorr;
  logic [6:0]  write_event_syndrome;
  logic [23:0] write_event_addr;
  logic        route_empty;

  mcdp_chan_route #(
    .DEPTH(ROUTE_DEPTH)
  ) u_route (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push_en(route_push),
    .push_merge(route_merge),
    .push_slot(route_slot),
    .push_addr(req_head_addr),
    .room(route_room),
    .conv_valid(wconv_out_valid),
    .conv_ready(wconv_out_ready),
    .conv_word(wconv_out_word),
    .conv_poison(wconv_out_poison),
    .conv_strb(wconv_out_strb),
    .conv_corrected(wconv_out_corrected),
    .conv_syndrome(wconv_out_syndrome),
    .wq_wr_en(wq_wr_en),
    .wq_wr_slot(wq_wr_slot),
    .wq_wr_word(wq_wr_word),
    .wq_wr_data(wq_wr_data),
    .merge_valid(new_valid),
    .merge_ready(new_ready),
    .merge_entry(new_entry),
    .merge_word(new_word),
    .merge_data(new_data),
    .merge_poison(new_poison),
    .merge_strb(new_strb),
    .credit_en(credit_en),
    .wrsp_valid(wrsp_valid),
    .wrsp_uncorr(wrsp_uncorr),
    .event_valid(write_event_valid),
    .event_uncorr(write_event_uncorr),
    .event_syndrome(write_event_syndrome),
    .event_addr(write_event_addr),
    .empty(route_empty)
  );

  // formatter interface
  logic        fmt_cmd_valid;
  logic        fmt_cmd_ready;
  logic [1:0]  fmt_cmd_kind;
  logic [21:0] fmt_cmd_addr;
  logic [5:0]  fmt_cmd_slot;
  logic        fmt_mw_valid;
  logic        fmt_mw_ready;
  logic [21:0] fmt_mw_addr;
  logic [4:0]  fmt_mw_entry;
  logic        wq_rd_en;
  logic [5:0]  wq_rd_slot;
  logic [1:0]  wq_rd_word;
  logic [47:0] wq_rd_data;
  logic        me_rd_en;
  logic [4:0]  me_rd_entry;
  logic [1:0]  me_rd_word;
  logic [47:0] me_rd_data;
  logic        wq_free_en;
  logic [5:0]  wq_free_slot;
  logic        me_sent_en;
  logic [4:0]  me_sent_entry;
  logic        ret_valid;
  logic        ret_merge;
  logic [5:0]  ret_slot;
  logic [1:0]  ret_word;
  logic [47:0] ret_data;
  logic        fmt_busy;

  // merge entries
  logic        mw_valid;
  logic        merge_event_valid;
  logic        merge_event_uncorr;
  logic [15:0] merge_event_syndrome;
  logic [23:0] merge_event_addr;
  logic        merge_empty;

  mcdp_merge #(
    .ENTRIES(MERGE_ENTRIES)
  ) u_merge (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .compare_addr(req_head_addr),
    .match(entry_match),
    .entry_valid(entry_valid),
    .joinable(entry_joinable),
    .freed(entry_freed),
    .free_valid(entry_free_valid),
    .free_entry(entry_free),
    .alloc_en(alloc_en),
    .alloc_entry(alloc_entry),
    .alloc_addr(req_head_addr),
    .join_en(join_en),
    .join_entry(join_entry),
    .close(entry_close),
    .new_valid(new_valid),
    .new_ready(new_ready),
    .new_entry(new_entry),
    .new_word(new_word),
    .new_data(new_data),
    .new_poison(new_poison),
    .new_strb(new_strb),
    .old_valid(ret_valid && ret_merge),
    .old_entry(ret_slot[4:0]),
    .old_word(ret_word),
    .old_data(ret_data),
    .mw_valid(mw_valid),
    .mw_ready(fmt_mw_ready),
    .mw_addr(fmt_mw_addr),
    .mw_entry(fmt_mw_entry),
    .me_rd_en(me_rd_en),
    .me_rd_entry(me_rd_entry),
    .me_rd_word(me_rd_word),
    .me_rd_data(me_rd_data),
    .me_sent_en(me_sent_en),
    .me_sent_entry(me_sent_entry),
    .event_valid(merge_event_valid),
    .event_uncorr(merge_event_uncorr),
    .event_syndrome(merge_event_syndrome),
    .event_addr(merge_event_addr),
    .empty(merge_empty)
  );

  // command queue
  logic cmd_valid;
  logic resv_valid;
  logic [5:0] resv_slot;
  logic resv_take;
  logic read_room;
  logic cmdq_empty;

  mcdp_cmdq #(
    .ENTRIES(MERGE_ENTRIES),
    .DEPTH(CMDQ_DEPTH)
  ) u_cmdq (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push_en(cmd_push),
    .push_kind(cmd_push_kind),
    .push_addr(req_head_addr),
    .push_slot(cmd_push_slot),
    .push_wait(cmd_push_wait),
    .room(cmd_room),
    .freed(entry_freed),
    .credit_en(credit_en),
    .resv_valid(resv_valid),
    .resv_slot(resv_slot),
    .resv_take(resv_take),
    .read_room(read_room),
    .cmd_valid(cmd_valid),
    .cmd_ready(fmt_cmd_ready),
    .cmd_kind(fmt_cmd_kind),
    .cmd_addr(fmt_cmd_addr),
    .cmd_slot(fmt_cmd_slot),
    .empty(cmdq_empty)
  );

  // The formatter runs on the free clock, so its handshakes with the gated
  // side are only offered in cycles whose edge reaches that side.
  assign fmt_cmd_valid = cmd_valid && root_enable;
  assign fmt_mw_valid = mw_valid && root_enable;

  // write queue
  logic        wq_empty;
  logic        bist_en;
  logic        wq_bist_wr_en;
  logic [7:0]  wq_bist_wr_addr;
  logic [47:0] wq_bist_wr_data;
  logic        wq_bist_rd_en;
  logic [7:0]  wq_bist_rd_addr;
  logic [47:0] wq_bist_rd_data;

  mcdp_wq u_wq (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .alloc_valid(wq_alloc_valid),
    .alloc_slot(wq_alloc_slot),
    .alloc_take(wq_alloc_take),
    .free_en(wq_free_en),
    .free_slot(wq_free_slot),
    .empty(wq_empty),
    .wr_en(wq_wr_en),
    .wr_slot(wq_wr_slot),
    .wr_word(wq_wr_word),
    .wr_data(wq_wr_data),
    .rd_en(wq_rd_en),
    .rd_slot(wq_rd_slot),
    .rd_word(wq_rd_word),
    .rd_data(wq_rd_data),
    .bist_en(bist_en),
    .bist_wr_en(wq_bist_wr_en),
    .bist_wr_addr(wq_bist_wr_addr),
    .bist_wr_data(wq_bist_wr_data),
    .bist_rd_en(wq_bist_rd_en),
    .bist_rd_addr(wq_bist_rd_addr),
    .bist_rd_data(wq_bist_rd_data)
  );

  // return buffer and read converter
  logic        rb_empty;
  logic        rb_out_valid;
  logic        rb_out_ready;
  logic [47:0] rb_out_word;
  logic        rb_bist_wr_en;
  logic [7:0]  rb_bist_wr_addr;
  logic [47:0] rb_bist_wr_data;
  logic        rb_bist_rd_en;
  logic [7:0]  rb_bist_rd_addr;
  logic [47:0] rb_bist_rd_data;

  mcdp_rb u_rb (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .resv_valid(resv_valid),
    .resv_slot(resv_slot),
    .resv_take(resv_take),
    .empty(rb_empty),
    .wr_en(ret_valid && !ret_merge),
    .wr_slot(ret_slot),
    .wr_word(ret_word),
    .wr_data(ret_data),
    .out_valid(rb_out_valid),
    .out_ready(rb_out_ready),
    .out_word(rb_out_word),
    .bist_en(bist_en),
    .bist_wr_en(rb_bist_wr_en),
    .bist_wr_addr(rb_bist_wr_addr),
    .bist_wr_data(rb_bist_wr_data),
    .bist_rd_en(rb_bist_rd_en),
    .bist_rd_addr(rb_bist_rd_addr),
    .bist_rd_data(rb_bist_rd_data)
  );

  logic        rconv_out_corrected;
  logic [15:0] rconv_out_syndrome;

  // rd_ comes straight from the converter's output register.
  mcdp_rconv u_rconv (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(rb_out_valid),
    .in_ready(rb_out_ready),
    .in_word(rb_out_word),
    .out_valid(rd_valid),
    .out_ready(rd_ready),
    .out_word(rd_word),
    .out_uncorr(rd_uncorr),
    .out_corrected(rconv_out_corrected),
    .out_syndrome(rconv_out_syndrome)
  );

  // read addresses for the error log
  logic        rd_take;
  logic [23:0] read_event_addr;
  logic        reads_empty;

  assign rd_take = rd_valid && rd_ready;

  mcdp_chan_reads #(
    .DEPTH(READS_IN_FLIGHT)
  ) u_reads (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push_en(resv_take),
    .push_addr(fmt_cmd_addr),
    .room(read_room),
    .word_done(rd_take),
    .word_addr(read_event_addr),
    .empty(reads_empty)
  );

  // converter occupancy, for the idle detect
  logic [1:0] wconv_count;
  logic [1:0] rconv_count;
  logic       wconv_in_take;
  logic       wconv_out_take;
  logic       rconv_in_take;

  assign wconv_in_take = wconv_in_valid && wconv_in_ready;
  assign wconv_out_take = wconv_out_valid && wconv_out_ready;
  assign rconv_in_take = rb_out_valid && rb_out_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wconv_count <= 2'd0;
      rconv_count <= 2'd0;
    end else begin
      wconv_count <= wconv_count + 2'(wconv_in_take) - 2'(wconv_out_take);
      rconv_count <= rconv_count + 2'(rconv_in_take) - 2'(rd_take);
    end
  end

  // error events
  logic errors_empty;

  mcdp_chan_errors u_errors (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(write_event_valid),
    .write_uncorr(write_event_uncorr),
    .write_syndrome(write_event_syndrome),
    .write_addr(write_event_addr),
    .read_valid(rd_take && (rd_uncorr || rconv_out_corrected)),
    .read_uncorr(rd_uncorr),
    .read_syndrome(rconv_out_syndrome),
    .read_addr(read_event_addr),
    .merge_valid(merge_event_valid),
    .merge_uncorr(merge_event_uncorr),
    .merge_syndrome(merge_event_syndrome),
    .merge_addr(merge_event_addr),
    .err_valid(err_valid),
    .err_uncorr(err_uncorr),
    .err_source(err_source),
    .err_addr(err_addr),
    .err_syndrome(err_syndrome),
    .err_lost(err_lost),
    .empty(errors_empty)
  );

  // memory BIST
  logic quiet;

  mcdp_mbist u_mbist (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(bist_pending && root_enable),
    .background(bist_background_q),
    .quiet(quiet),
    .busy(mbist_busy),
    .done(bist_done),
    .refused(bist_refused),
    .fail(bist_fail),
    .fail_macro(bist_fail_macro),
    .bist_en(bist_en),
    .wq_bist_wr_en(wq_bist_wr_en),
    .wq_bist_wr_addr(wq_bist_wr_addr),
    .wq_bist_wr_data(wq_bist_wr_data),
    .wq_bist_rd_en(wq_bist_rd_en),
    .wq_bist_rd_addr(wq_bist_rd_addr),
    .wq_bist_rd_data(wq_bist_rd_data),
    .rb_bist_wr_en(rb_bist_wr_en),
    .rb_bist_wr_addr(rb_bist_wr_addr),
    .rb_bist_wr_data(rb_bist_wr_data),
    .rb_bist_rd_en(rb_bist_rd_en),
    .rb_bist_rd_addr(rb_bist_rd_addr),
    .rb_bist_rd_data(rb_bist_rd_data)
  );

  assign bist_busy = mbist_busy;

  // DFI formatter, gated inside but for its refresh timer and DFI registers
  mcdp_dfi u_dfi (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .intake_wake(wake),
    .cfg_trcd(cfg_trcd),
    .cfg_trp(cfg_trp),
    .cfg_tras(cfg_tras),
    .cfg_trc(cfg_trc),
    .cfg_trrd(cfg_trrd),
    .cfg_twr(cfg_twr),
    .cfg_twtr(cfg_twtr),
    .cfg_trfc(cfg_trfc),
    .cfg_tmrd(cfg_tmrd),
    .cfg_wrlat(cfg_wrlat),
    .cfg_rdlat(cfg_rdlat),
    .cfg_trefi(cfg_trefi),
    .cfg_ref_en(cfg_ref_en),
    .cmd_valid(fmt_cmd_valid),
    .cmd_ready(fmt_cmd_ready),
    .cmd_kind(fmt_cmd_kind),
    .cmd_addr(fmt_cmd_addr),
    .cmd_slot(fmt_cmd_slot),
    .mw_valid(fmt_mw_valid),
    .mw_ready(fmt_mw_ready),
    .mw_addr(fmt_mw_addr),
    .mw_entry(fmt_mw_entry),
    .wq_rd_en(wq_rd_en),
    .wq_rd_slot(wq_rd_slot),
    .wq_rd_word(wq_rd_word),
    .wq_rd_data(wq_rd_data),
    .me_rd_en(me_rd_en),
    .me_rd_entry(me_rd_entry),
    .me_rd_word(me_rd_word),
    .me_rd_data(me_rd_data),
    .wq_free_en(wq_free_en),
    .wq_free_slot(wq_free_slot),
    .me_sent_en(me_sent_en),
    .me_sent_entry(me_sent_entry),
    .ret_valid(ret_valid),
    .ret_merge(ret_merge),
    .ret_slot(ret_slot),
    .ret_word(ret_word),
    .ret_data(ret_data),
    .dcmd_req(dcmd_req),
    .dcmd_kind(dcmd_kind),
    .dcmd_bank(dcmd_bank),
    .dcmd_addr(dcmd_addr),
    .dcmd_ack(dcmd_ack),
    .busy(fmt_busy),
    .quiet_done(fmt_quiet_done),
    .dfi_address(dfi_address),
    .dfi_bank(dfi_bank),
    .dfi_cs_n(dfi_cs_n),
    .dfi_ras_n(dfi_ras_n),
    .dfi_cas_n(dfi_cas_n),
    .dfi_we_n(dfi_we_n),
    .dfi_cke(dfi_cke),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete)
  );

  // idle detect and root gate enable, on the free clock
  logic gated_idle;

  assign quiet = !req_head_valid
    && !wd_head_valid
    && !decode_busy
    && route_empty
    && cmdq_empty
    && merge_empty
    && wq_empty
    && rb_empty
    && reads_empty
    && (wconv_count == 2'd0)
    && (rconv_count == 2'd0);

  assign gated_idle = quiet
    && !rd_valid
    && errors_empty
    && !mbist_busy
    && !bist_done
    && !bist_refused;

  assign wake = !gated_idle || fmt_busy || bist_start_q || bist_pending;

  // The enable is launched from a register placed beside the gate, because
  // the gate sits near the clock root and its enable must settle in less than
  // a period after the leaf registers launch.
  // The gate stays open while the reset lasts, so that registers without a
  // reset of their own (the MBIST enable among them) see clock edges then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_enable <= 1'b1;
      idle <= 1'b0;
    end else begin
      root_enable <= wake;
      idle <= !wake;
    end
  end

  // Checks, from the first reset on. The partition's reset is the top's core
  // reset, which follows the clock, so before its first edge the registers
  // hold whatever they powered up with. The flag has an initial value for
  // simulation and no load in the netlist.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!(ret_valid || me_rd_en || wq_rd_en || wq_free_en || me_sent_en) || root_enable);
      assert (!(fmt_cmd_valid && fmt_cmd_ready) || !cmdq_empty);
    end
  end

endmodule
