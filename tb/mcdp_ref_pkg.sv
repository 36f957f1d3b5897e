// Reference model of the MCDP codes, merge and memory, written from the interface specification
package mcdp_ref_pkg;

  import mcdp_code_pkg::SECDED_DATA_COLS;
  import mcdp_code_pkg::SECDED_ADDR_ROWS;
  import mcdp_code_pkg::SECDED_POISON;
  import mcdp_code_pkg::RS_POISON;

  typedef enum logic [1:0] {
    CODE_CLEAN = 2'd0,
    CODE_CORRECTED = 2'd1,
    CODE_UNCORR = 2'd2
  } code_status_e;

  // error log kinds
  localparam logic [2:0] KIND_WRITE_CORR = 3'd0;
  localparam logic [2:0] KIND_WRITE_UNCORR = 3'd1;
  localparam logic [2:0] KIND_READ_CORR = 3'd2;
  localparam logic [2:0] KIND_READ_UNCORR = 3'd3;
  localparam logic [2:0] KIND_MERGE_CORR = 3'd4;
  localparam logic [2:0] KIND_MERGE_UNCORR = 3'd5;
  localparam logic [2:0] KIND_ADDR_FAULT = 3'd6;
  localparam logic [2:0] SOURCE_TOP = 3'd4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct packed {
    logic [2:0] source;
    logic [2:0] kind;
    logic [27:0] addr;
    logic [15:0] syndrome;
  } error_event_t;

  // One 32-bit word as the DRAM should hold it. raw is the stored RS word.
  // A merged lane that ends poisoned keeps its state but not a defined data
  // value, so data_known is cleared and only the state is checked.
  typedef struct packed {
    logic known;
    logic data_known;
    logic [47:0] raw;
  } ref_word_t;

  // expected lane of a read beat
  typedef enum logic [1:0] {
    LANE_SKIP = 2'd0,
    LANE_EXACT = 2'd1,
    LANE_POISON_ANY_DATA = 2'd2
  } lane_check_e;

  typedef struct packed {
    logic [127:0] data;
    logic [27:0] user;
    logic [3:0][1:0] check;
    logic resp_known;
    logic [1:0] resp;
  } read_expect_t;

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1

  // The functions below are pure and kept out of line, because Verilator
  // would otherwise inline them at every call and the bench would not build.

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    /*verilator no_inline_task*/
    logic [15:0] product;
    product = 16'h0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ (16'(a) << i);
      end
    end
    for (int i = 15; i >= 8; i--) begin
      if (product[i]) begin
        product = product ^ (16'h11d << (i - 8));
      end
    end
    return product[7:0];
  endfunction

  function automatic logic [7:0] gf_alpha_pow(input int n);
    /*verilator no_inline_task*/
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < n % 255; i++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // a^254 is the inverse of a
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    /*verilator no_inline_task*/
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < 254; i++) begin
      value = gf_mul(value, a);
    end
    return value;
  endfunction

  // SEC-DED (39,32) with the address fold

  function automatic logic [6:0] secded_checks(input logic [31:0] data);
    /*verilator no_inline_task*/
    logic [6:0] checks;
    checks = 7'h00;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        checks = checks ^ SECDED_DATA_COLS[i];
      end
    end
    return checks;
  endfunction

  // address column j is bit j of every row of the generated matrix
  function automatic logic [6:0] addr_column(input int j);
    /*verilator no_inline_task*/
    logic [6:0] column;
    for (int r = 0; r < 7; r++) begin
      column[r] = SECDED_ADDR_ROWS[r][j];
    end
    return column;
  endfunction

  function automatic logic [6:0] addr_term(input logic [25:0] word_addr);
    /*verilator no_inline_task*/
    logic [6:0] term;
    term = 7'h00;
    for (int j = 0; j < 26; j++) begin
      if (word_addr[j]) begin
        term = term ^ addr_column(j);
      end
    end
    return term;
  endfunction

  // checks a correct master sends with a lane
  function automatic logic [6:0] lane_user(input logic [31:0] data, input logic [25:0] word_addr);
    /*verilator no_inline_task*/
    return secded_checks(data) ^ addr_term(word_addr);
  endfunction

  function automatic logic [6:0] poison_user(input logic [31:0] data, input logic [25:0] word_addr);
    /*verilator no_inline_task*/
    return lane_user(data, word_addr) ^ SECDED_POISON;
  endfunction

  // decode of an unfolded lane word {checks, data}
  function automatic void secded_decode(
    input logic [38:0] word,
    output logic [31:0] data,
    output code_status_e status,
    output logic [6:0] syndrome
  );
    /*verilator no_inline_task*/
    syndrome = secded_checks(word[31:0]) ^ word[38:32];
    data = word[31:0];
    status = CODE_UNCORR;
    if (syndrome == 7'h00) begin
      status = CODE_CLEAN;
    end else if ($countones(syndrome) == 1) begin
      status = CODE_CORRECTED;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (SECDED_DATA_COLS[i] == syndrome) begin
          data[i] = ~data[i];
          status = CODE_CORRECTED;
        end
      end
    end
  endfunction

  // Fold rule of a write beat: strobed lanes that all show one common
  // nonzero even syndrome are an address fault.
  function automatic logic fold_fault(input logic [3:0] lane_strobed, input logic [3:0][6:0] syndrome);
    /*verilator no_inline_task*/
    logic seen;
    logic same;
    logic [6:0] common;
    seen = 1'b0;
    same = 1'b1;
    common = 7'h00;
    for (int k = 0; k < 4; k++) begin
      if (lane_strobed[k]) begin
        if (seen && syndrome[k] != common) begin
          same = 1'b0;
        end
        common = syndrome[k];
        seen = 1'b1;
      end
    end
    return seen && same && common != 7'h00 && ($countones(common) % 2) == 0;
  endfunction

  // Reed-Solomon, two check bytes, generator (x + 1)(x + alpha)

  function automatic logic [7:0] rs_symbol(input logic [47:0] word, input int position);
    /*verilator no_inline_task*/
    logic [7:0] symbol;
    if (position < 2) begin
      symbol = word[32 + 8 * position +: 8];
    end else begin
      symbol = word[8 * (position - 2) +: 8];
    end
    return symbol;
  endfunction

  // Systematic checks from S0 = S1 = 0: c0 + c1 = D0 and c0 + alpha c1 = D1,
  // so c1 = (D0 + D1) / (1 + alpha).
  function automatic logic [15:0] rs_checks(input logic [31:0] data);
    /*verilator no_inline_task*/
    logic [7:0] d0;
    logic [7:0] d1;
    logic [7:0] c0;
    logic [7:0] c1;
    logic [7:0] symbol;
    logic [7:0] power;
    logic [7:0] inverse;
    d0 = 8'h00;
    d1 = 8'h00;
    for (int k = 0; k < 4; k++) begin
      symbol = data[8 * k +: 8];
      power = gf_alpha_pow(k + 2);
      d0 = d0 ^ symbol;
      d1 = d1 ^ gf_mul(symbol, power);
    end
    inverse = gf_inv(8'h03);
    c1 = gf_mul(d0 ^ d1, inverse);
    c0 = d0 ^ c1;
    return {c1, c0};
  endfunction

  function automatic logic [47:0] rs_encode(input logic [31:0] data);
    /*verilator no_inline_task*/
    return {rs_checks(data), data};
  endfunction

  function automatic logic [47:0] rs_poison(input logic [31:0] data);
    /*verilator no_inline_task*/
    return {rs_checks(data) ^ RS_POISON, data};
  endfunction

  function automatic logic [15:0] rs_syndrome(input logic [47:0] word);
    /*verilator no_inline_task*/
    logic [15:0] syndrome;
    logic [7:0] symbol;
    logic [7:0] power;
    syndrome = 16'h0000;
    for (int i = 0; i < 6; i++) begin
      symbol = rs_symbol(word, i);
      power = gf_alpha_pow(i);
      syndrome[7:0] = syndrome[7:0] ^ symbol;
      syndrome[15:8] = syndrome[15:8] ^ gf_mul(symbol, power);
    end
    return syndrome;
  endfunction

  // corrected word, status and {S1, S0}; an uncorrectable word is returned as read
  function automatic void rs_decode(
    input logic [47:0] word,
    output logic [47:0] corrected,
    output code_status_e status,
    output logic [15:0] syndrome
  );
    /*verilator no_inline_task*/
    int hits;
    int position;
    logic [7:0] power;
    syndrome = rs_syndrome(word);
    corrected = word;
    status = CODE_UNCORR;
    hits = 0;
    position = 0;
    if (syndrome == 16'h0000) begin
      status = CODE_CLEAN;
    end else if (syndrome[7:0] != 8'h00) begin
      for (int i = 0; i < 6; i++) begin
        power = gf_alpha_pow(i);
        if (gf_mul(syndrome[7:0], power) == syndrome[15:8]) begin
          hits++;
          position = i;
        end
      end
      if (hits == 1) begin
        status = CODE_CORRECTED;
        if (position < 2) begin
          corrected[32 + 8 * position +: 8] = word[32 + 8 * position +: 8] ^ syndrome[7:0];
        end else begin
          corrected[8 * (position - 2) +: 8] = word[8 * (position - 2) +: 8] ^ syndrome[7:0];
        end
      end
    end
  endfunction

  // error value placed on one symbol of a stored word
  function automatic logic [47:0] rs_symbol_mask(input int position, input logic [7:0] value);
    /*verilator no_inline_task*/
    logic [47:0] mask;
    mask = 48'h0;
    if (position < 2) begin
      mask[32 + 8 * position +: 8] = value;
    end else begin
      mask[8 * (position - 2) +: 8] = value;
    end
    return mask;
  endfunction

  // merge of one lane, check bytes updated by linearity

  // The RS check bytes are linear in the data, so the merged word's checks
  // are the corrected old checks plus the checks of the changed bits.
  function automatic void merge_lane(
    input logic [47:0] old_raw,
    input logic [38:0] new_word,
    input logic [3:0] strobe,
    output logic [47:0] merged_raw,
    output logic poisoned,
    output logic data_known
  );
    /*verilator no_inline_task*/
    logic [47:0] old_fixed;
    code_status_e old_status;
    logic [15:0] old_syndrome;
    logic [31:0] new_data;
    code_status_e new_status;
    logic [6:0] new_syndrome;
    logic [31:0] merged_data;
    logic [15:0] merged_checks;

    rs_decode(old_raw, old_fixed, old_status, old_syndrome);
    secded_decode(new_word, new_data, new_status, new_syndrome);

    merged_data = old_fixed[31:0];
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        merged_data[8 * b +: 8] = new_data[8 * b +: 8];
      end
    end
    merged_checks = old_fixed[47:32] ^ rs_checks(old_fixed[31:0] ^ merged_data);

    data_known = 1'b1;
    if (strobe == 4'hf) begin
      poisoned = (new_status == CODE_UNCORR);
      merged_data = new_data;
      merged_checks = rs_checks(new_data);
    end else if (strobe == 4'h0) begin
      poisoned = (old_status == CODE_UNCORR);
      if (poisoned) begin
        merged_checks = rs_checks(merged_data);
      end
    end else begin
      poisoned = (old_status == CODE_UNCORR) || (new_status == CODE_UNCORR);
      data_known = !poisoned;
      if (poisoned) begin
        merged_checks = rs_checks(merged_data);
      end
    end

    if (poisoned) begin
      merged_checks = merged_checks ^ RS_POISON;
    end
    merged_raw = {merged_checks, merged_data};
  endfunction

  // interleave and AXI beat addresses

  function automatic logic [1:0] channel_of(input logic [27:0] addr);
    /*verilator no_inline_task*/
    return addr[5:4];
  endfunction

  function automatic logic [21:0] burst_of(input logic [27:0] addr);
    /*verilator no_inline_task*/
    return addr[27:6];
  endfunction

  function automatic logic [25:0] word_addr_of(input logic [27:0] beat_addr, input int lane);
    /*verilator no_inline_task*/
    return {beat_addr[27:4], 2'(lane)};
  endfunction

  // beat address as the AXI4 specification computes it
  function automatic logic [27:0] beat_addr(
    input logic [27:0] addr,
    input logic [7:0] len,
    input logic [2:0] size,
    input logic [1:0] burst,
    input int beat
  );
    /*verilator no_inline_task*/
    int unsigned bytes;
    int unsigned aligned;
    int unsigned wrap_bytes;
    int unsigned wrap_base;
    int unsigned next;
    bytes = 1 << size;
    aligned = (addr / bytes) * bytes;
    next = aligned + beat * bytes;
    if (burst == 2'b00 || beat == 0) begin
      next = addr;
    end else if (burst == 2'b10) begin
      wrap_bytes = bytes * (int'(len) + 1);
      wrap_base = (addr / wrap_bytes) * wrap_bytes;
      next = wrap_base + ((addr - wrap_base + beat * bytes) % wrap_bytes);
      next = (next / bytes) * bytes;
    end
    return 28'(next);
  endfunction

  // byte strobes a master sets on each beat of a narrow or unaligned burst
  function automatic logic [15:0] beat_strobe(
    input logic [27:0] addr,
    input logic [2:0] size,
    input logic [1:0] burst,
    input int beat,
    input logic [27:0] this_addr
  );
    /*verilator no_inline_task*/
    int unsigned bytes;
    int unsigned lower;
    int unsigned upper;
    logic [15:0] strobe;
    bytes = 1 << size;
    lower = this_addr[3:0];
    upper = ((this_addr / bytes) * bytes + bytes - 1) % 16;
    if (beat != 0 && burst != 2'b00) begin
      lower = ((this_addr / bytes) * bytes) % 16;
    end
    strobe = 16'h0;
    for (int unsigned b = lower; b <= upper; b++) begin
      strobe[b] = 1'b1;
    end
    return strobe;
  endfunction

  // memory at the AXI level

  // The memory is a class so that its methods are compiled once and not
  // inlined into every call of the bench.
  class ref_memory;

    ref_word_t words [logic [25:0]];

    function ref_word_t get(input logic [25:0] word_addr);
      ref_word_t entry;
      if (words.exists(word_addr)) begin
        return words[word_addr];
      end
      entry.known = 1'b0;
      entry.data_known = 1'b0;
      entry.raw = 48'h0;
      return entry;
    endfunction

    // old data placed by backdoor into the DRAM
    function void place(input logic [25:0] word_addr, input logic [47:0] raw);
      ref_word_t entry;
      entry.known = 1'b1;
      entry.data_known = 1'b1;
      entry.raw = raw;
      words[word_addr] = entry;
    endfunction

    function void flip(input logic [25:0] word_addr, input logic [47:0] mask);
      ref_word_t entry;
      entry = get(word_addr);
      entry.raw = entry.raw ^ mask;
      words[word_addr] = entry;
    endfunction

    // a write lost to a core reset may or may not have reached the DRAM
    function void forget(input logic [25:0] word_addr);
      ref_word_t entry;
      entry = get(word_addr);
      entry.known = 1'b0;
      entry.data_known = 1'b0;
      words[word_addr] = entry;
    endfunction

    function void clear();
      words.delete();
    endfunction

    // Writes one beat to the model. Returns the beat's share of BRESP and
    // appends the error events it raises. Nothing is written on an address
    // fault or with no strobe.
    function logic [1:0] write_beat(
      input logic [27:0] addr,
      input logic [127:0] wdata,
      input logic [15:0] wstrb,
      input logic [27:0] wuser,
      ref error_event_t events [$]
    );
      logic [3:0] lane_strobed;
      logic [3:0][6:0] folded;
      logic [1:0] resp;
      logic [25:0] word_addr;
      logic [38:0] unfolded;
      logic [31:0] data;
      code_status_e status;
      logic [6:0] syndrome;
      ref_word_t entry;
      logic [47:0] merged_raw;
      logic [47:0] old_fixed;
      code_status_e old_status;
      logic [15:0] old_syndrome;
      logic poisoned;
      logic data_known;
      logic partial;
      error_event_t event_item;

      resp = RESP_OKAY;
      partial = (wstrb != 16'hffff);
      for (int k = 0; k < 4; k++) begin
        lane_strobed[k] = |wstrb[4 * k +: 4];
        word_addr = word_addr_of(addr, k);
        folded[k] = secded_checks(wdata[32 * k +: 32]) ^ addr_term(word_addr) ^ wuser[7 * k +: 7];
      end

      if (lane_strobed == 4'h0) begin
        return RESP_OKAY;
      end

      if (fold_fault(lane_strobed, folded)) begin
        for (int k = 0; k < 4; k++) begin
          if (lane_strobed[k]) begin
            event_item.syndrome = {9'h0, folded[k]};
          end
        end
        event_item.source = SOURCE_TOP;
        event_item.kind = KIND_ADDR_FAULT;
        event_item.addr = {addr[27:4], 4'h0};
        events.push_back(event_item);
        return RESP_SLVERR;
      end

      for (int k = 0; k < 4; k++) begin
        word_addr = word_addr_of(addr, k);
        unfolded = {wuser[7 * k +: 7] ^ addr_term(word_addr), wdata[32 * k +: 32]};
        secded_decode(unfolded, data, status, syndrome);
        event_item.source = {1'b0, channel_of(addr)};
        event_item.addr = {word_addr, 2'b00};

        if (lane_strobed[k] && status != CODE_CLEAN) begin
          event_item.kind = (status == CODE_CORRECTED) ? KIND_WRITE_CORR : KIND_WRITE_UNCORR;
          event_item.syndrome = {9'h0, syndrome};
          events.push_back(event_item);
          if (status == CODE_UNCORR) begin
            resp = RESP_SLVERR;
          end
        end

        entry = get(word_addr);
        if (!partial) begin
          entry.known = 1'b1;
          entry.data_known = 1'b1;
          entry.raw = (status == CODE_UNCORR) ? rs_poison(data) : rs_encode(data);
          words[word_addr] = entry;
        end else begin
          // the merge reads and corrects every old word of the burst
          rs_decode(entry.raw, old_fixed, old_status, old_syndrome);
          if (entry.known && old_status != CODE_CLEAN) begin
            event_item.kind = (old_status == CODE_CORRECTED) ? KIND_MERGE_CORR : KIND_MERGE_UNCORR;
            event_item.syndrome = old_syndrome;
            events.push_back(event_item);
          end
          merge_lane(entry.raw, unfolded, wstrb[4 * k +: 4], merged_raw, poisoned, data_known);
          if (wstrb[4 * k +: 4] == 4'hf) begin
            entry.known = 1'b1;
            entry.data_known = 1'b1;
          end else begin
            entry.data_known = entry.known && data_known;
          end
          entry.raw = merged_raw;
          words[word_addr] = entry;
        end
      end
      return resp;
    endfunction

    // Expected read beat. Read events are appended only for words whose
    // state is known.
    function read_expect_t read_beat(input logic [27:0] addr, ref error_event_t events [$]);
      read_expect_t expect_beat;
      ref_word_t entry;
      logic [25:0] word_addr;
      logic [47:0] fixed;
      code_status_e status;
      logic [15:0] syndrome;
      error_event_t event_item;

      expect_beat.data = 128'h0;
      expect_beat.user = 28'h0;
      expect_beat.resp_known = 1'b1;
      expect_beat.resp = RESP_OKAY;
      for (int k = 0; k < 4; k++) begin
        word_addr = word_addr_of(addr, k);
        entry = get(word_addr);
        expect_beat.check[k] = LANE_SKIP;
        if (!entry.known) begin
          expect_beat.resp_known = 1'b0;
          continue;
        end
        rs_decode(entry.raw, fixed, status, syndrome);
        event_item.source = {1'b0, channel_of(addr)};
        event_item.addr = {word_addr, 2'b00};
        event_item.syndrome = syndrome;
        if (status == CODE_UNCORR) begin
          expect_beat.resp = RESP_SLVERR;
          expect_beat.check[k] = entry.data_known ? LANE_EXACT : LANE_POISON_ANY_DATA;
          expect_beat.data[32 * k +: 32] = entry.raw[31:0];
          expect_beat.user[7 * k +: 7] = poison_user(entry.raw[31:0], word_addr);
          event_item.kind = KIND_READ_UNCORR;
          events.push_back(event_item);
        end else begin
          expect_beat.check[k] = LANE_EXACT;
          expect_beat.data[32 * k +: 32] = fixed[31:0];
          expect_beat.user[7 * k +: 7] = lane_user(fixed[31:0], word_addr);
          if (status == CODE_CORRECTED) begin
            event_item.kind = KIND_READ_CORR;
            events.push_back(event_item);
          end
        end
      end
      if (expect_beat.resp == RESP_SLVERR) begin
        expect_beat.resp_known = 1'b1;
      end
      return expect_beat;
    endfunction

    // stored word of the DRAM against the model
    function string dram_compare(input logic [25:0] word_addr, input logic [47:0] stored);
      ref_word_t entry;
      logic [47:0] fixed;
      code_status_e status;
      code_status_e stored_status;
      logic [15:0] syndrome;
      entry = get(word_addr);
      if (!entry.known) begin
        return "";
      end
      rs_decode(entry.raw, fixed, status, syndrome);
      rs_decode(stored, fixed, stored_status, syndrome);
      if ((status == CODE_UNCORR) != (stored_status == CODE_UNCORR)) begin
        return $sformatf("word %07h DRAM holds %012h, expected state %s", word_addr, stored, status.name());
      end

      // a poisoned word's check bytes depend on how it got poisoned
      if (entry.data_known && status != CODE_UNCORR && stored != entry.raw) begin
        return $sformatf("word %07h DRAM holds %012h, expected %012h", word_addr, stored, entry.raw);
      end
      if (entry.data_known && status == CODE_UNCORR && stored[31:0] != entry.raw[31:0]) begin
        return $sformatf("word %07h DRAM holds poisoned data %08h, expected %08h", word_addr, stored[31:0], entry.raw[31:0]);
      end
      return "";
    endfunction

  endclass

  ref_memory memory = new();

  function automatic ref_word_t word_get(input logic [25:0] word_addr);
    return memory.get(word_addr);
  endfunction

  function automatic void word_place(input logic [25:0] word_addr, input logic [47:0] raw);
    memory.place(word_addr, raw);
  endfunction

  function automatic void word_flip(input logic [25:0] word_addr, input logic [47:0] mask);
    memory.flip(word_addr, mask);
  endfunction

  function automatic void word_forget(input logic [25:0] word_addr);
    memory.forget(word_addr);
  endfunction

  function automatic logic [1:0] write_beat(
    input logic [27:0] addr,
    input logic [127:0] wdata,
    input logic [15:0] wstrb,
    input logic [27:0] wuser,
    ref error_event_t events [$]
  );
    return memory.write_beat(addr, wdata, wstrb, wuser, events);
  endfunction

  function automatic read_expect_t read_beat(input logic [27:0] addr, ref error_event_t events [$]);
    return memory.read_beat(addr, events);
  endfunction

  function automatic string dram_compare(input logic [25:0] word_addr, input logic [47:0] stored);
    return memory.dram_compare(word_addr, stored);
  endfunction

  // Compares a returned beat; returns an empty string when it matches.
  function automatic string read_compare(
    input read_expect_t expect_beat,
    input logic [27:0] addr,
    input logic [127:0] rdata,
    input logic [27:0] ruser,
    input logic [1:0] rresp
  );
    logic [25:0] word_addr;
    if (expect_beat.resp_known && rresp != expect_beat.resp) begin
      return $sformatf("addr %07h RRESP %0d, expected %0d", addr, rresp, expect_beat.resp);
    end
    for (int k = 0; k < 4; k++) begin
      word_addr = word_addr_of(addr, k);
      case (expect_beat.check[k])
        LANE_EXACT: begin
          if (rdata[32 * k +: 32] != expect_beat.data[32 * k +: 32] || ruser[7 * k +: 7] != expect_beat.user[7 * k +: 7]) begin
            return $sformatf("addr %07h lane %0d data %08h user %02h, expected %08h %02h",
                             addr, k, rdata[32 * k +: 32], ruser[7 * k +: 7],
                             expect_beat.data[32 * k +: 32], expect_beat.user[7 * k +: 7]);
          end
        end
        LANE_POISON_ANY_DATA: begin
          if (ruser[7 * k +: 7] != poison_user(rdata[32 * k +: 32], word_addr)) begin
            return $sformatf("addr %07h lane %0d user %02h is not the poison pattern of data %08h",
                             addr, k, ruser[7 * k +: 7], rdata[32 * k +: 32]);
          end
        end
        default: begin
        end
      endcase
    end
    return "";
  endfunction

  // self-check against the generated matrix and the RTL package

  function automatic int self_check();
    int failures;
    logic [31:0] data;
    logic [25:0] word_addr;
    logic [47:0] fixed;
    code_status_e status;
    logic [15:0] syndrome;
    logic [6:0] secded_syndrome;
    logic [31:0] decoded;
    logic [47:0] encoded;
    logic [47:0] mask;
    failures = 0;

    for (int n = 0; n < 200; n++) begin
      data = $urandom();
      word_addr = 26'($urandom());
      if (rs_checks(data) != mcdp_pkg::rs_checks(data)) begin
        failures++;
      end
      if (secded_checks(data) != mcdp_pkg::secded_data_checks(data)) begin
        failures++;
      end
      if (addr_term(word_addr) != mcdp_pkg::secded_addr_term(word_addr)) begin
        failures++;
      end
      if (rs_syndrome(rs_encode(data)) != 16'h0000) begin
        failures++;
      end
    end

    // every single-symbol error corrects, the poison pattern does not
    data = 32'h1234_5678;
    for (int position = 0; position < 6; position++) begin
      for (int value = 1; value < 256; value += 17) begin
        encoded = rs_encode(data);
        mask = rs_symbol_mask(position, 8'(value));
        rs_decode(encoded ^ mask, fixed, status, syndrome);
        if (status != CODE_CORRECTED || fixed != rs_encode(data)) begin
          failures++;
        end
      end
    end
    encoded = rs_poison(data);
    rs_decode(encoded, fixed, status, syndrome);
    if (status != CODE_UNCORR) begin
      failures++;
    end

    // every single-bit error of the 39 bits corrects
    for (int i = 0; i < 39; i++) begin
      secded_decode({secded_checks(data), data} ^ (39'h1 << i), decoded, status, secded_syndrome);
      if (status != CODE_CORRECTED || decoded != data) begin
        failures++;
      end
    end
    secded_decode({secded_checks(data) ^ SECDED_POISON, data}, decoded, status, secded_syndrome);
    if (status != CODE_UNCORR) begin
      failures++;
    end
    return failures;
  endfunction

endpackage
