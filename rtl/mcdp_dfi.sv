// DFI formatter of one channel. Bursts come in order into a ring of four
// entries, and each gets its ACT as soon as its bank and tRRD allow, usually
// while the burst ahead still has data on the bus. A finished merged write
// goes ahead of the queue head, unless the head is a read that continues a
// run of reads. A WR is committed four cycles before it goes out, which gives
// the write data fetch enough time at any write latency, and a RD one cycle
// before. Refresh and software commands wait until every bank has closed.
module mcdp_dfi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // DRAM timings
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

  // high in the cycle before any in which cmd_valid or mw_valid can rise
  input  logic        intake_wake,

  // head of the command queue
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_kind,
  input  logic [21:0] cmd_addr,
  input  logic [5:0]  cmd_slot,

  // merged writes
  input  logic        mw_valid,
  output logic        mw_ready,
  input  logic [21:0] mw_addr,
  input  logic [4:0]  mw_entry,

  // write data
  output logic        wq_rd_en,
  output logic [5:0]  wq_rd_slot,
  output logic [1:0]  wq_rd_word,
  input  logic [47:0] wq_rd_data,
  output logic        me_rd_en,
  output logic [4:0]  me_rd_entry,
  output logic [1:0]  me_rd_word,
  input  logic [47:0] me_rd_data,
  output logic        wq_free_en,
  output logic [5:0]  wq_free_slot,
  output logic        me_sent_en,
  output logic [4:0]  me_sent_entry,

  // returned read data
  output logic        ret_valid,
  output logic        ret_merge,
  output logic [5:0]  ret_slot,
  output logic [1:0]  ret_word,
  output logic [47:0] ret_data,

  // software DRAM commands
  input  logic        dcmd_req,
  input  logic [2:0]  dcmd_kind,
  input  logic [1:0]  dcmd_bank,
  input  logic [12:0] dcmd_addr,
  output logic        dcmd_ack,

  output logic        busy,
  output logic        quiet_done,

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

  import mcdp_pkg::*;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_DESELECT = 4'b1111;
  localparam logic [3:0] CMD_ACT = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE = 4'b0000;

  // commit to column command, and one burst on the data bus
  localparam int READ_AHEAD = 1;
  localparam int WRITE_AHEAD = 4;
  localparam int BURST_CYCLES = 4;
  localparam int ENTRIES = 4;

  // queued bursts that may pass a waiting merged write
  localparam int PASS_LIMIT = 8;

  // Every register but the refresh interval timer, the DFI input registers,
  // the software command handshake, the DFI command register and its command
  // wait runs on gated_clk. A software command can go out in the cycle its
  // request arrives, which no registered enable can foresee, so the registers
  // it loads stay on the free clock.
  logic gate_enable;
  logic gated_clk;

  mcdp_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // derived waits, counted from the decision
  logic [4:0] ras_part;
  logic [4:0] act_to_column_next;
  logic [5:0] reuse_read_next;
  logic [5:0] reuse_write_next;
  logic [5:0] read_gap_sum;
  logic [5:0] turn_read_gap;
  logic [5:0] read_to_write_next;
  logic [5:0] write_to_read_next;

  assign ras_part = (cfg_tras > 5'(BURST_CYCLES)) ? cfg_tras - 5'(BURST_CYCLES) : 5'd0;
  assign act_to_column_next = (ras_part > {1'b0, cfg_trcd}) ? ras_part : {1'b0, cfg_trcd};
  assign reuse_read_next = 6'(BURST_CYCLES + READ_AHEAD) + {2'b00, cfg_trp};
  assign reuse_write_next = 6'(BURST_CYCLES + WRITE_AHEAD) + {2'b00, cfg_wrlat} + {2'b00, cfg_twr}
                          + {2'b00, cfg_trp};

  // Turnaround gaps are kept between commits, so they are corrected by the
  // difference between the read and write commit distances.
  assign read_gap_sum = 6'(BURST_CYCLES + 1) + {2'b00, cfg_rdlat};
  assign turn_read_gap = (read_gap_sum > {2'b00, cfg_wrlat} + 6'(BURST_CYCLES))
                       ? read_gap_sum - {2'b00, cfg_wrlat}
                       : 6'(BURST_CYCLES);
  assign read_to_write_next = (turn_read_gap > 6'(WRITE_AHEAD - READ_AHEAD + 1))
                            ? turn_read_gap - 6'(WRITE_AHEAD - READ_AHEAD)
                            : 6'd1;
  assign write_to_read_next = 6'(BURST_CYCLES + WRITE_AHEAD - READ_AHEAD) + {2'b00, cfg_wrlat}
                            + {2'b00, cfg_twtr};

  logic [4:0] act_to_column;
  logic [5:0] reuse_read;
  logic [5:0] reuse_write;
  logic [5:0] read_to_write;
  logic [5:0] write_to_read;

  // The settings change only while the channel is idle, so one cycle of
  // delay through these registers is never seen by a burst. They are read
  // only by an ACT or a column commit, and the gate is open in the cycle
  // before either, so they are current whenever they are read.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_to_column <= 5'd0;
      reuse_read <= 6'd0;
      reuse_write <= 6'd0;
      read_to_write <= 6'd0;
      write_to_read <= 6'd0;
    end else begin
      act_to_column <= act_to_column_next;
      reuse_read <= reuse_read_next;
      reuse_write <= reuse_write_next;
      read_to_write <= read_to_write_next;
      write_to_read <= write_to_read_next;
    end
  end

  // initialization handshake
  logic init_complete_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_complete_in <= 1'b0;
    end else begin
      init_complete_in <= dfi_init_complete;
    end
  end

  // Every register that drives a DFI pin clears synchronously, on the first
  // edge that samples rst_n low, so that a reset's assertion changes the pins
  // only on clock edges. rst_n is a register of the top that changes on edges
  // alone, and its path to these inputs is timed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_init_start <= 1'b1;
      dfi_cke <= 1'b0;
    end else if (init_complete_in) begin
      dfi_init_start <= 1'b0;
      dfi_cke <= 1'b1;
    end
  end

  // quiet window after reset
  logic [7:0] quiet_count;
  logic       returns_open;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 8'd0;
      returns_open <= 1'b0;
    end else begin
      if (quiet_count != 8'(QUIET_CYCLES)) begin
        quiet_count <= quiet_count + 8'd1;
      end
      if (quiet_count == 8'(QUIET_CYCLES)) begin
        returns_open <= 1'b1;
      end
    end
  end

  // refresh
  logic refresh_pending;
  logic refresh_urgent;
  logic refresh_active;
  logic refresh_go;

  mcdp_dfi_refresh u_refresh (
    .clk,
    .gated_clk,
    .rst_n,
    .test_mode,
    .cfg_trefi,
    .cfg_ref_en,
    .refresh_issued(refresh_go),
    .pending(refresh_pending),
    .urgent(refresh_urgent),
    .active(refresh_active)
  );

  // burst entries, from head (oldest) through the next to activate to tail
  logic        entry_write [ENTRIES];
  logic        entry_merge [ENTRIES];
  logic [5:0]  entry_slot [ENTRIES];
  logic [21:0] entry_addr [ENTRIES];

  // column commands between commit and the bus, 0 goes next
  logic       column_valid [WRITE_AHEAD];
  logic       column_write [WRITE_AHEAD];
  logic [1:0] column_bank [WRITE_AHEAD];
  logic [6:0] column_addr [WRITE_AHEAD];

  // bank timers
  logic [3:0] bank_act_ready;
  logic [3:0] bank_read_ready;
  logic [3:0] bank_write_ready;
  logic [3:0] bank_activate;
  logic [3:0] bank_close_read;
  logic [3:0] bank_close_write;
  logic [3:0] bank_busy;
  logic       act_go;
  logic       commit_go;
  logic       commit_read;
  logic       commit_write;
  logic [1:0] act_bank;
  logic [12:0] act_row;
  logic [1:0] commit_bank;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_activate[b] = act_go && (act_bank == 2'(b));
    assign bank_close_read[b] = commit_read && (commit_bank == 2'(b));
    assign bank_close_write[b] = commit_write && (commit_bank == 2'(b));

    mcdp_dfi_bank #(
      .READ_AHEAD(READ_AHEAD),
      .WRITE_AHEAD(WRITE_AHEAD)
    ) u_bank (
      .clk(gated_clk),
      .rst_n,
      .activate(bank_activate[b]),
      .close_read(bank_close_read[b]),
      .close_write(bank_close_write[b]),
      .act_to_column,
      .row_cycle(cfg_trc),
      .reuse_read,
      .reuse_write,
      .act_ready(bank_act_ready[b]),
      .read_ready(bank_read_ready[b]),
      .write_ready(bank_write_ready[b]),
      .busy(bank_busy[b])
    );
  end

  // command bus waits
  logic [3:0] act_wait;
  logic [5:0] command_wait;
  logic [5:0] read_wait;
  logic [5:0] write_wait;

  // software commands
  logic dcmd_pending;
  logic dcmd_go;
  logic prea_go;
  logic hold;

  // The top registers the acknowledge on its way back, so the request stays
  // high for a few cycles after it. A command is taken only once the request
  // has been seen low since the last acknowledge.
  logic dcmd_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcmd_armed <= 1'b0;
    end else if (dcmd_go) begin
      dcmd_armed <= 1'b0;
    end else if (!dcmd_req) begin
      dcmd_armed <= 1'b1;
    end
  end

  assign dcmd_pending = dcmd_req && dcmd_armed && !dcmd_ack && quiet_done;

  // no new ACT while a refresh is forced or a command waits
  assign hold = refresh_urgent || dcmd_pending;

  // arbitration
  logic [1:0] head;
  logic [1:0] act_index;
  logic [1:0] tail;
  logic [2:0] entry_count;
  logic [2:0] active_count;
  logic slot_free;
  logic command_open;
  logic banks_idle;
  logic nothing_waiting;
  logic wdata_full;
  logic return_full;
  logic commit_write_entry;
  logic read_allowed;
  logic write_allowed;
  logic commit_allowed;

  assign slot_free = !column_valid[0];
  assign banks_idle = &bank_act_ready;
  assign nothing_waiting = (entry_count == 3'd0);

  assign command_open = slot_free && (command_wait <= 6'd1);
  assign prea_go = command_open && !quiet_done && returns_open && dfi_cke;
  assign refresh_go = command_open && quiet_done && refresh_pending && (refresh_urgent || nothing_waiting) && banks_idle;
  assign dcmd_go = command_open && dcmd_pending && !refresh_go && banks_idle;

  assign act_bank = entry_addr[act_index][1:0];
  assign act_row = entry_addr[act_index][21:9];
  assign act_go = command_open && (active_count != entry_count) && bank_act_ready[act_bank] && (act_wait <= 4'd1) && !hold;

  assign commit_bank = entry_addr[head][1:0];
  assign commit_write_entry = entry_write[head];
  assign read_allowed = bank_read_ready[commit_bank] && (read_wait <= 6'd1) && !return_full;
  assign write_allowed = bank_write_ready[commit_bank] && (write_wait <= 6'd1) && !wdata_full;
  assign commit_allowed = commit_write_entry ? write_allowed : read_allowed;
  assign commit_go = (active_count != 3'd0) && commit_allowed;
  assign commit_read = commit_go && !commit_write_entry;
  assign commit_write = commit_go && commit_write_entry;

  // intake, one direction at a time
  logic       accept_open;
  logic       last_write;
  logic [3:0] passed;
  logic       merged_open;
  logic       take_merged;
  logic       take_queued;
  logic       take;

  // A merged write waits behind a queued read or merge read only while the
  // last burst taken was a read, so that the merge reads of a write phase go
  // out together and their merged writes together. It goes once the queue
  // head is a write, waits or is empty, or once PASS_LIMIT bursts have passed
  // it, so that a stream of reads cannot hold it for good.
  assign accept_open = quiet_done && (entry_count != 3'(ENTRIES));
  assign merged_open = last_write || !cmd_valid || (cmd_kind == 2'd1) || (passed == 4'(PASS_LIMIT));
  assign mw_ready = accept_open && merged_open;
  assign cmd_ready = accept_open && !(mw_valid && merged_open);
  assign take_merged = mw_valid && mw_ready;
  assign take_queued = cmd_valid && cmd_ready;
  assign take = take_merged || take_queued;

  always_ff @(posedge gated_clk) begin
    if (take) begin
      entry_write[tail] <= take_merged || (cmd_kind == 2'd1);
      entry_merge[tail] <= take_merged || (cmd_kind == 2'd2);
      entry_slot[tail] <= take_merged ? {1'b0, mw_entry} : cmd_slot;
      entry_addr[tail] <= take_merged ? mw_addr : cmd_addr;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      act_index <= 2'd0;
      tail <= 2'd0;
      last_write <= 1'b0;
      passed <= 4'd0;
      entry_count <= 3'd0;
      active_count <= 3'd0;
    end else begin
      if (commit_go) begin
        head <= head + 2'd1;
      end
      if (act_go) begin
        act_index <= act_index + 2'd1;
      end
      if (take) begin
        tail <= tail + 2'd1;
        last_write <= take_merged || (cmd_kind == 2'd1);
      end
      if (take_merged) begin
        passed <= 4'd0;
      end else if (take_queued && mw_valid) begin
        passed <= passed + 4'd1;
      end
      if (take && !commit_go) begin
        entry_count <= entry_count + 3'd1;
      end else if (!take && commit_go) begin
        entry_count <= entry_count - 3'd1;
      end
      if (act_go && !commit_go) begin
        active_count <= active_count + 3'd1;
      end else if (!act_go && commit_go) begin
        active_count <= active_count - 3'd1;
      end
    end
  end

  // column pipeline, reads enter at the bus end
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WRITE_AHEAD; i++) begin
        column_valid[i] <= 1'b0;
        column_write[i] <= 1'b0;
        column_bank[i] <= 2'd0;
        column_addr[i] <= 7'd0;
      end
    end else begin
      for (int i = 0; i < WRITE_AHEAD - 1; i++) begin
        column_valid[i] <= column_valid[i + 1];
        column_write[i] <= column_write[i + 1];
        column_bank[i] <= column_bank[i + 1];
        column_addr[i] <= column_addr[i + 1];
      end
      column_valid[WRITE_AHEAD - 1] <= commit_write;
      if (commit_write) begin
        column_write[WRITE_AHEAD - 1] <= 1'b1;
        column_bank[WRITE_AHEAD - 1] <= commit_bank;
        column_addr[WRITE_AHEAD - 1] <= entry_addr[head][8:2];
      end

      // A read goes straight into stage 0. The turnaround gaps make sure
      // that no write is moving into it in the same cycle.
      if (commit_read) begin
        column_valid[READ_AHEAD - 1] <= 1'b1;
        column_write[READ_AHEAD - 1] <= 1'b0;
        column_bank[READ_AHEAD - 1] <= commit_bank;
        column_addr[READ_AHEAD - 1] <= entry_addr[head][8:2];
      end
    end
  end

  // tRFC, tMRD, tRP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_wait <= 6'd0;
    end else if (refresh_go || (dcmd_go && (dcmd_kind == DCMD_REF))) begin
      command_wait <= cfg_trfc;
    end else if (dcmd_go && ((dcmd_kind == DCMD_MRS) || (dcmd_kind == DCMD_EMRS))) begin
      command_wait <= {2'b00, cfg_tmrd};
    end else if (prea_go || (dcmd_go && (dcmd_kind == DCMD_PREA))) begin
      command_wait <= {2'b00, cfg_trp};
    end else if (command_wait != 6'd0) begin
      command_wait <= command_wait - 6'd1;
    end
  end

  // waits between bursts
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_wait <= 4'd0;
      read_wait <= 6'd0;
      write_wait <= 6'd0;
    end else begin
      // tRRD
      if (act_go) begin
        act_wait <= cfg_trrd;
      end else if (act_wait != 4'd0) begin
        act_wait <= act_wait - 4'd1;
      end

      // burst spacing, turnaround and tWTR
      if (commit_read) begin
        read_wait <= 6'(BURST_CYCLES);
        write_wait <= read_to_write;
      end else if (commit_write) begin
        read_wait <= write_to_read;
        write_wait <= 6'(BURST_CYCLES);
      end else begin
        if (read_wait != 6'd0) begin
          read_wait <= read_wait - 6'd1;
        end
        if (write_wait != 6'd0) begin
          write_wait <= write_wait - 6'd1;
        end
      end
    end
  end

  // write data
  logic wdata_busy;

  mcdp_dfi_wdata u_wdata (
    .clk(gated_clk),
    .rst_n,
    .cfg_wrlat,
    .start(commit_write),
    .start_merge(entry_merge[head]),
    .start_slot(entry_slot[head]),
    .full(wdata_full),
    .busy(wdata_busy),
    .wq_rd_en,
    .wq_rd_slot,
    .wq_rd_word,
    .wq_rd_data,
    .me_rd_en,
    .me_rd_entry,
    .me_rd_word,
    .me_rd_data,
    .wq_free_en,
    .wq_free_slot,
    .me_sent_en,
    .me_sent_entry,
    .dfi_wrdata,
    .dfi_wrdata_en
  );

  // read returns
  logic return_busy;

  mcdp_dfi_return u_return (
    .clk,
    .gated_clk,
    .rst_n,
    .test_mode,
    .cfg_rdlat,
    .accept(returns_open),
    .push(commit_read),
    .push_merge(entry_merge[head]),
    .push_slot(entry_slot[head]),
    .full(return_full),
    .busy(return_busy),
    .issue(column_valid[0] && !column_write[0]),
    .dfi_rddata_en,
    .dfi_rddata,
    .dfi_rddata_valid,
    .ret_valid,
    .ret_merge,
    .ret_slot,
    .ret_word,
    .ret_data
  );

  // reset sequence ends with the first PREA
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_done <= 1'b0;
    end else if (prea_go) begin
      quiet_done <= 1'b1;
    end
  end

  // DFI command register
  logic [3:0]  command;
  logic [3:0]  command_next;
  logic [12:0] address_next;
  logic [1:0]  bank_next;

  always_comb begin
    command_next = CMD_DESELECT;
    address_next = dfi_address;
    bank_next = dfi_bank;
    if (column_valid[0]) begin
      command_next = column_write[0] ? CMD_WRITE : CMD_READ;
      address_next = {2'b00, 1'b1, column_addr[0], 3'b000};
      bank_next = column_bank[0];
    end else if (prea_go) begin
      command_next = CMD_PRECHARGE;
      address_next = 13'h0400;
      bank_next = 2'd0;
    end else if (refresh_go) begin
      command_next = CMD_REFRESH;
      address_next = 13'h0000;
      bank_next = 2'd0;
    end else if (dcmd_go) begin
      case (dcmd_kind)
        DCMD_MRS: begin
          command_next = CMD_MODE;
          address_next = dcmd_addr;
          bank_next = 2'd0;
        end
        DCMD_EMRS: begin
          command_next = CMD_MODE;
          address_next = dcmd_addr;
          bank_next = 2'd1;
        end
        DCMD_PREA: begin
          command_next = CMD_PRECHARGE;
          address_next = 13'h0400;
          bank_next = 2'd0;
        end
        DCMD_REF: begin
          command_next = CMD_REFRESH;
          address_next = 13'h0000;
          bank_next = 2'd0;
        end
        default: begin
          command_next = CMD_DESELECT;
        end
      endcase
    end else if (act_go) begin
      command_next = CMD_ACT;
      address_next = act_row;
      bank_next = act_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= CMD_DESELECT;
    end else begin
      command <= command_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcmd_ack <= 1'b0;
    end else begin
      dcmd_ack <= dcmd_go;
    end
  end

  // Address and bank hold through a deselect, so they load only with a
  // command, or with the reset that clears them. The enable is the command
  // decode itself, because a software command can go out in the cycle its
  // request arrives.
  logic address_clk;

  mcdp_clock_gate u_address_gate (
    .clk(clk),
    .enable((command_next != CMD_DESELECT) || !rst_n),
    .test_enable(test_mode),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      dfi_address <= 13'd0;
      dfi_bank <= 2'd0;
    end else begin
      dfi_address <= address_next;
      dfi_bank <= bank_next;
    end
  end

  assign dfi_cs_n = command[3];
  assign dfi_ras_n = command[2];
  assign dfi_cas_n = command[1];
  assign dfi_we_n = command[0];

  logic column_busy;

  assign column_busy = column_valid[0] || column_valid[1] || column_valid[2] || column_valid[3];
  assign busy = !quiet_done || (entry_count != 3'd0) || column_busy || wdata_busy || return_busy || refresh_pending || dcmd_req;

  // gate enable
  logic waits_busy;
  logic gate_wake;

  assign waits_busy = (|bank_busy) || (act_wait != 4'd0) || (read_wait != 6'd0) || (write_wait != 6'd0);
  assign gate_wake = intake_wake || cmd_valid || mw_valid || busy || waits_busy || refresh_active;

  // The enable is launched from a register placed beside the gate, because
  // the gate sits near the clock root. It opens on the first edge that
  // samples rst_n low, so that the registers without a reset and the DFI
  // registers see clock edges while the reset lasts. It is set synchronously,
  // so the gate's enable changes only on clock edges, also when a reset is
  // asserted.
  always_ff @(posedge clk) begin
    gate_enable <= !rst_n || gate_wake;
  end

  // checks, from the first reset on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      // every load of a gated register finds the gate open
      a_gate_open: assert (!(take || act_go || commit_go || refresh_go || prea_go || ret_valid) || gate_enable);
    end
  end

  // MRS always goes to bank 0 and EMRS to bank 1, so dcmd_bank is left over
  logic unused;

  assign unused = ^dcmd_bank;

endmodule
