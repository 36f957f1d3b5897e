// Merge entries and the merge datapath. An entry gathers the partial writes to
// one burst while its old data is read, as four RS words with their byte
// strobes and a poison flag per lane. Old words from the DRAM and new words
// from the write converter share one pipeline: stage 1 registers the word with
// its syndrome and a copy of the entry word, stage 2 corrects, takes the
// strobed bytes and writes the entry word back with fresh check bytes. Once
// every old word is in and no joined data is outstanding, the entry leaves as
// a merged write straight to the formatter, which frees it when it is sent.
module mcdp_merge
  import mcdp_pkg::*;
  import mcdp_code_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // burst compare for the request decode
  input  logic [21:0]        compare_addr,
  output logic [ENTRIES-1:0] match,
  output logic [ENTRIES-1:0] entry_valid,
  output logic [ENTRIES-1:0] joinable,
  output logic [ENTRIES-1:0] freed,
  output logic               free_valid,
  output logic [4:0]         free_entry,

  // decode actions
  input  logic               alloc_en,
  input  logic [4:0]         alloc_entry,
  input  logic [21:0]        alloc_addr,
  input  logic               join_en,
  input  logic [4:0]         join_entry,
  input  logic [ENTRIES-1:0] close,

  // new words from the write converter
  input  logic               new_valid,
  output logic               new_ready,
  input  logic [4:0]         new_entry,
  input  logic [1:0]         new_word,
  input  logic [47:0]        new_data,
  input  logic               new_poison,
  input  logic [3:0]         new_strb,

  // old words from the DFI input register
  input  logic               old_valid,
  input  logic [4:0]         old_entry,
  input  logic [1:0]         old_word,
  input  logic [47:0]        old_data,

  // merged writes
  output logic               mw_valid,
  input  logic               mw_ready,
  output logic [21:0]        mw_addr,
  output logic [4:0]         mw_entry,
  input  logic               me_rd_en,
  input  logic [4:0]         me_rd_entry,
  input  logic [1:0]         me_rd_word,
  output logic [47:0]        me_rd_data,
  input  logic               me_sent_en,
  input  logic [4:0]         me_sent_entry,

  // errors found in old words
  output logic               event_valid,
  output logic               event_uncorr,
  output logic [15:0]        event_syndrome,
  output logic [23:0]        event_addr,

  output logic               empty
);

  // Check bytes of each data byte alone. The code is linear, so stage 2
  // adds these up for the bytes it replaces, and stage 1 takes them from
  // the words it captures, which keeps the check tree out of stage 2.
  function automatic logic [3:0][15:0] lane_checks(input logic [31:0] data);
    for (int k = 0; k < 4; k++) begin
      lane_checks[k] = rs_checks(data & (32'h000000ff << (8 * k)));
    end
  endfunction

  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // entry state
  logic [ENTRIES-1:0]   valid;
  logic [ENTRIES-1:0]   closed;
  logic [ENTRIES-1:0]   sending;
  logic [ENTRIES-1:0]   loaded_all;
  logic [ENTRIES-1:0]   ready;
  logic [2:0]           pending [ENTRIES];
  logic [21:0]          addr [ENTRIES];
  logic [3:0][47:0]     word_data [ENTRIES];
  logic [3:0][3:0]      word_strb [ENTRIES];
  logic [3:0]           word_poison [ENTRIES];
  logic [3:0]           word_covered [ENTRIES];
  logic [3:0]           word_loaded [ENTRIES];

  // stage 1 register
  logic        stage_valid;
  logic        stage_write;
  logic        stage_old;
  logic [4:0]  stage_entry;
  logic [1:0]  stage_word;
  logic [31:0] stage_data;
  logic [15:0] stage_checks;
  logic [15:0] stage_syndrome;
  logic [5:0]  stage_position;
  logic [15:0] stage_fix;
  logic        stage_poison;
  logic [3:0]  stage_strb;
  logic [3:0]  stage_keep;
  logic [3:0][15:0] stage_data_checks;
  logic [3:0][15:0] stage_syndrome_checks;
  logic [31:0] copy_data;
  logic [3:0][15:0] copy_checks;
  logic [3:0]  copy_strb;
  logic        copy_poison;
  logic        copy_covered;
  logic        copy_loaded;

  // stage 2 result
  logic [47:0] result_word;
  logic [3:0]  result_strb;
  logic        result_poison;
  logic        result_covered;
  logic        result_loaded;

  // merged write selection
  logic        mw_take;
  logic [ENTRIES-1:0] taken;

  assign mw_take = mw_valid && mw_ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      taken[e] = mw_take && (mw_entry == 5'(e));
      freed[e] = me_sent_en && (me_sent_entry == 5'(e));
    end
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic alloc_hit;
    logic join_hit;
    logic done_hit;
    logic control_load;
    logic control_clk;
    logic addr_clk;

    assign alloc_hit = alloc_en && (alloc_entry == 5'(e));
    assign join_hit = join_en && (join_entry == 5'(e));
    assign done_hit = stage_valid && !stage_old && (stage_entry == 5'(e)) && (stage_word == 2'd3);
    assign control_load = alloc_hit || join_hit || done_hit || close[e] || taken[e] || freed[e];

    mcdp_clock_gate u_control_gate (
      .clk(clk),
      .enable(control_load),
      .test_enable(test_mode),
      .gated_clk(control_clk)
    );

    logic       valid_q;
    logic       closed_q;
    logic       sending_q;
    logic [2:0] pending_q;
    logic [21:0] addr_q;

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        closed_q <= 1'b0;
        sending_q <= 1'b0;
        pending_q <= 3'd0;
      end else if (alloc_hit) begin
        valid_q <= 1'b1;
        closed_q <= 1'b0;
        sending_q <= 1'b0;
        pending_q <= 3'd1;
      end else begin
        valid_q <= valid_q && !freed[e];
        closed_q <= closed_q || close[e];
        sending_q <= (sending_q || taken[e]) && !freed[e];
        pending_q <= pending_q + 3'(join_hit) - 3'(done_hit);
      end
    end

    assign valid[e] = valid_q;
    assign closed[e] = closed_q;
    assign sending[e] = sending_q;
    assign pending[e] = pending_q;
    assign addr[e] = addr_q;

    mcdp_clock_gate u_addr_gate (
      .clk(clk),
      .enable(alloc_hit),
      .test_enable(test_mode),
      .gated_clk(addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= alloc_addr;
    end

    // Every word register takes the one stage 2 result bus; only the gate of
    // the word being written opens. Allocation clears the flags of all four.
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic write_hit;
      logic word_clk;

      assign write_hit = stage_write && (stage_entry == 5'(e)) && (stage_word == 2'(w));

      mcdp_clock_gate u_word_gate (
        .clk(clk),
        .enable(write_hit || alloc_hit),
        .test_enable(test_mode),
        .gated_clk(word_clk)
      );

      logic [47:0] data_q;
      logic [3:0]  strb_q;
      logic        poison_q;
      logic        covered_q;
      logic        loaded_q;

      always_ff @(posedge word_clk) begin
        data_q <= result_word;
        strb_q <= alloc_hit ? 4'h0 : result_strb;
        poison_q <= !alloc_hit && result_poison;
        covered_q <= !alloc_hit && result_covered;
        loaded_q <= !alloc_hit && result_loaded;
      end

      assign word_data[e][w] = data_q;
      assign word_strb[e][w] = strb_q;
      assign word_poison[e][w] = poison_q;
      assign word_covered[e][w] = covered_q;
      assign word_loaded[e][w] = loaded_q;
    end

    assign loaded_all[e] = &word_loaded[e];
    assign ready[e] = valid[e] && loaded_all[e] && (pending[e] == 3'd0) && !sending[e];
    assign match[e] = valid[e] && (addr[e] == compare_addr);
  end

  assign entry_valid = valid;
  assign joinable = valid & ~closed & ~loaded_all;

  // lowest free entry
  always_comb begin
    free_valid = 1'b0;
    free_entry = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_valid = 1'b1;
        free_entry = 5'(e);
      end
    end
  end

  // stage 1: old data goes first, the converter waits
  logic        capture;
  logic [4:0]  capture_entry;
  logic [1:0]  capture_word;
  logic        bypass;
  logic [15:0] old_syndrome;
  logic [5:0]  old_position;
  logic [7:0]  old_check1_error;
  logic [15:0] old_fix;
  logic        stage_clk;

  assign new_ready = !old_valid;
  assign capture = old_valid || new_valid;
  assign capture_entry = old_valid ? old_entry : new_entry;
  assign capture_word = old_valid ? old_word : new_word;
  assign old_syndrome = rs_syndrome(old_data);
  assign old_position = rs_error_position(old_syndrome);

  // Unless a data byte is in error, the syndrome is taken as an error in the
  // two check bytes alone: S0 = E0 ^ E1 and S1 = E0 ^ 2 E1, so E1 = (S0 ^ S1) / 3
  // (1/3 is 8'hf4 in this field). The check bytes XORed with it belong to the
  // data as read, which gives an uncorrectable word valid checks to merge on.
  assign old_check1_error = gf_mul(old_syndrome[7:0] ^ old_syndrome[15:8], 8'hf4);
  assign old_fix = (|old_position[5:2]) ? 16'h0000 : {old_check1_error, old_check1_error ^ old_syndrome[7:0]};

  // Stage 2 may be writing the very word that stage 1 copies now (a join
  // racing the old data, or two words of one lane back to back), so the copy
  // takes the stage 2 result instead of the entry register.
  assign bypass = stage_write && (stage_entry == capture_entry) && (stage_word == capture_word);

  // the strobes that the copy takes, which also give stage 2 its byte select
  logic [3:0] copy_strb_next;

  assign copy_strb_next = bypass ? result_strb : word_strb[capture_entry[ENTRY_BITS-1:0]][capture_word];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= capture;
    end
  end

  mcdp_clock_gate u_stage_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_old <= old_valid;
    stage_entry <= capture_entry;
    stage_word <= capture_word;
    stage_data <= old_valid ? old_data[31:0] : new_data[31:0];
    stage_data_checks <= lane_checks(old_valid ? old_data[31:0] : new_data[31:0]);
    stage_syndrome_checks <= lane_checks(old_valid ? {4{old_syndrome[7:0]}} : 32'h00000000);
    stage_checks <= old_valid ? old_data[47:32] : new_data[47:32];
    stage_syndrome <= old_valid ? old_syndrome : 16'h0000;
    stage_position <= old_valid ? old_position : 6'h00;
    stage_fix <= old_valid ? old_fix : 16'h0000;
    stage_poison <= !old_valid && new_poison;
    stage_strb <= new_strb;
    stage_keep <= old_valid ? ~copy_strb_next : new_strb;
    if (bypass) begin
      copy_data <= result_word[31:0];
      copy_checks <= lane_checks(result_word[31:0]);
      copy_strb <= copy_strb_next;
      copy_poison <= result_poison;
      copy_covered <= result_covered;
      copy_loaded <= result_loaded;
    end else begin
      copy_data <= word_data[capture_entry[ENTRY_BITS-1:0]][capture_word][31:0];
      copy_checks <= lane_checks(word_data[capture_entry[ENTRY_BITS-1:0]][capture_word][31:0]);
      copy_strb <= copy_strb_next;
      copy_poison <= word_poison[capture_entry[ENTRY_BITS-1:0]][capture_word];
      copy_covered <= word_covered[capture_entry[ENTRY_BITS-1:0]][capture_word];
      copy_loaded <= word_loaded[capture_entry[ENTRY_BITS-1:0]][capture_word];
    end
  end

  // stage 2: the old or new word is the base codeword, and the entry's
  // bytes replace some of its bytes; the check bytes follow by linearity
  logic [31:0] corrected;
  logic        old_uncorr;
  logic [31:0] base_data;
  logic [15:0] base_checks;
  logic        base_poison;
  logic [3:0]  keep_base;
  logic [31:0] merged;
  logic [31:0] delta;
  logic [15:0] delta_checks;
  logic        new_full;
  logic        new_none;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      corrected[8 * k +: 8] = stage_data[8 * k +: 8] ^ (stage_position[k + 2] ? stage_syndrome[7:0] : 8'h00);
    end
  end

  assign old_uncorr = (stage_syndrome != 16'h0000) && (stage_position == 6'h00);
  assign new_full = &stage_strb;
  assign new_none = !(|stage_strb);

  // Old data fills the bytes the entry has not been written in; new data
  // replaces the bytes it strobes. A new lane without strobes changes
  // nothing and is not written back.
  // A new word enters stage 1 with no syndrome, position or fix and an old
  // word with no poison, so the base needs no select on stage_old, and the
  // bytes it keeps are chosen in stage 1: stage_old alone would otherwise
  // fan out to every byte select and check of the result.
  assign base_data = corrected;
  assign base_checks = stage_checks ^ stage_fix;
  assign base_poison = stage_poison;
  assign keep_base = stage_keep;
  assign stage_write = stage_valid && (stage_old || !new_none);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged[8 * k +: 8] = keep_base[k] ? base_data[8 * k +: 8] : copy_data[8 * k +: 8];
      delta[8 * k +: 8] = keep_base[k] ? 8'h00 : (base_data[8 * k +: 8] ^ copy_data[8 * k +: 8]);
    end
  end

  always_comb begin
    delta_checks = 16'h0000;
    for (int k = 0; k < 4; k++) begin
      if (!keep_base[k]) begin
        delta_checks = delta_checks ^ stage_data_checks[k] ^ copy_checks[k] ^ (stage_position[k + 2] ? stage_syndrome_checks[k] : 16'h0000);
      end
    end
  end

  // poison rule per lane, applied as if every write merged alone in order
  always_comb begin
    if (stage_old) begin
      result_poison = copy_poison || (old_uncorr && !copy_covered);
    end else if (new_full) begin
      result_poison = stage_poison;
    end else begin
      result_poison = copy_poison || stage_poison;
    end
  end

  assign result_strb = stage_old ? copy_strb : (copy_strb | stage_strb);
  assign result_covered = copy_covered || (!stage_old && new_full);
  assign result_loaded = copy_loaded || stage_old;
  assign result_word = {base_checks ^ delta_checks ^ ((result_poison != base_poison) ? RS_POISON : 16'h0000), merged};

  // error events of old words
  logic event_clk;
  logic event_load;
  logic old_corrected;

  assign old_corrected = |stage_position;
  assign event_load = stage_valid && stage_old && (old_corrected || old_uncorr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_load;
    end
  end

  mcdp_clock_gate u_event_gate (
    .clk(clk),
    .enable(event_load),
    .test_enable(test_mode),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_uncorr <= old_uncorr;
    event_syndrome <= stage_syndrome;
    event_addr <= {addr[stage_entry[ENTRY_BITS-1:0]], stage_word};
  end

  // merged write offer, the lowest ready entry
  logic [ENTRIES-1:0] offer_set;
  logic               offer_valid;
  logic [4:0]         offer_entry;
  logic               mw_load;
  logic               mw_clk;

  assign offer_set = ready & ~taken;

  always_comb begin
    offer_valid = 1'b0;
    offer_entry = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (offer_set[e]) begin
        offer_valid = 1'b1;
        offer_entry = 5'(e);
      end
    end
  end

  assign mw_load = !mw_valid || mw_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mw_valid <= 1'b0;
    end else if (mw_load) begin
      mw_valid <= offer_valid;
    end
  end

  mcdp_clock_gate u_mw_gate (
    .clk(clk),
    .enable(mw_load && offer_valid),
    .test_enable(test_mode),
    .gated_clk(mw_clk)
  );

  always_ff @(posedge mw_clk) begin
    mw_entry <= offer_entry;
    mw_addr <= addr[offer_entry[ENTRY_BITS-1:0]];
  end

  // merged write data, one cycle after the fetch
  logic me_clk;

  mcdp_clock_gate u_me_gate (
    .clk(clk),
    .enable(me_rd_en),
    .test_enable(test_mode),
    .gated_clk(me_clk)
  );

  always_ff @(posedge me_clk) begin
    me_rd_data <= word_data[me_rd_entry[ENTRY_BITS-1:0]][me_rd_word];
  end

  assign empty = !(|valid) && !stage_valid && !event_valid;

  // checks, from the first reset on
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!alloc_en || !valid[alloc_entry[ENTRY_BITS-1:0]]);
      assert (!stage_valid || (valid[stage_entry[ENTRY_BITS-1:0]] && !sending[stage_entry[ENTRY_BITS-1:0]]));
      assert (!(stage_valid && stage_old) || !copy_loaded);
      assert (!stage_valid || stage_old || (stage_position == 6'h00 && stage_fix == 16'h0000 && stage_syndrome == 16'h0000));
      assert (!stage_valid || !stage_old || !stage_poison);
      assert (!stage_valid || keep_base == (stage_old ? ~copy_strb : stage_strb));
      assert (!stage_valid || delta_checks == rs_checks(delta));
      assert (!me_sent_en || sending[me_sent_entry[ENTRY_BITS-1:0]]);
      assert (!me_rd_en || me_rd_entry < 5'(ENTRIES));
      assert (!me_rd_en || sending[me_rd_entry[ENTRY_BITS-1:0]]);
      assert (!join_en || joinable[join_entry[ENTRY_BITS-1:0]]);
    end
  end

endmodule
