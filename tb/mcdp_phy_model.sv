// Model of one DDR-266 channel behind its DFI PHY at a 1:1 clock ratio. The x16
// data device and the x8 check device work in lockstep, so the channel stores one
// 48-bit word per cycle and four words per BL8 burst. Every command is checked
// against the bank state and the timings the controller was given (the DDR-266
// defaults unless the bench sets others). Data moves on a modelled DQ bus, where
// a WR owns four cycles from the write latency after it and a RD four cycles from
// the read-enable latency after it, and the PHY returns each word taken with
// dfi_rddata_en READ_LATENCY cycles later, or as the bench sets it.
module mcdp_phy_model
  import mcdp_ddr_pkg::*;
#(
  parameter int TRCD = int'(mcdp_pkg::DEFAULT_TRCD),
  parameter int TRP = int'(mcdp_pkg::DEFAULT_TRP),
  parameter int TRAS = int'(mcdp_pkg::DEFAULT_TRAS),
  parameter int TRC = int'(mcdp_pkg::DEFAULT_TRC),
  parameter int TRRD = int'(mcdp_pkg::DEFAULT_TRRD),
  parameter int TWR = int'(mcdp_pkg::DEFAULT_TWR),
  parameter int TWTR = int'(mcdp_pkg::DEFAULT_TWTR),
  parameter int TRFC = int'(mcdp_pkg::DEFAULT_TRFC),
  parameter int TMRD = int'(mcdp_pkg::DEFAULT_TMRD),
  parameter int WRITE_LATENCY = int'(mcdp_pkg::DEFAULT_WRLAT),
  parameter int READ_ENABLE_LATENCY = int'(mcdp_pkg::DEFAULT_RDLAT),
  parameter int READ_LATENCY = 3,
  parameter int INIT_CYCLES = 4,
  parameter int REFRESH_INTERVAL = int'(mcdp_pkg::DEFAULT_TREFI),
  parameter logic [47:0] UNWRITTEN_WORD = 48'h0
) (
  input  logic        clk,

  input  logic [12:0] dfi_address,
  input  logic [1:0]  dfi_bank,
  input  logic        dfi_cs_n,
  input  logic        dfi_ras_n,
  input  logic        dfi_cas_n,
  input  logic        dfi_we_n,
  input  logic        dfi_cke,

  input  logic [47:0] dfi_wrdata,
  input  logic        dfi_wrdata_en,
  input  logic        dfi_rddata_en,
  output logic [47:0] dfi_rddata,
  output logic        dfi_rddata_valid,

  input  logic        dfi_init_start,
  output logic        dfi_init_complete
);

  localparam int BURST_CYCLES = 4;
  localparam int BUS_SLOTS = 32;
  localparam int MAX_DFI_LATENCY = BUS_SLOTS - BURST_CYCLES;
  localparam int MAX_READ_LATENCY = 8;
  localparam int REFRESH_POSTPONE_LIMIT = 9;
  localparam logic [2:0] BURST_LENGTH_8 = 3'b011;
  localparam logic [47:0] GARBAGE_WORD = '1;
  localparam int LONG_AGO = -1000;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_READ,
    BUS_WRITE,
    BUS_VOID
  } bus_use_e;

  typedef struct {
    logic [47:0] data;
    int          due;
  } read_return_t;

  typedef struct {
    ddr_rule_e    rule;
    ddr_command_e kind;
    int           bank;
    int           other;
    int           value;
    int           needed;
    int           cycle;
  } violation_t;

  // time and run-time settings
  int cycle = 0;
  int write_latency = WRITE_LATENCY;
  int read_enable_latency = READ_ENABLE_LATENCY;
  int read_latency = READ_LATENCY;
  int refresh_interval = REFRESH_INTERVAL;
  int read_delay = 0;

  // DDR timings, changed by the bench to what the controller was given
  int trcd = TRCD;
  int trp = TRP;
  int tras = TRAS;
  int trc = TRC;
  int trrd = TRRD;
  int twr = TWR;
  int twtr = TWTR;
  int trfc = TRFC;
  int tmrd = TMRD;

  // Bank and device state. Each wait keeps the timing that was in force at
  // the command it starts from, because the bench sets new timings a few
  // cycles after the controller has taken them.
  logic        bank_open [4];
  logic [12:0] bank_row [4];
  int          bank_activate [4];
  int          bank_precharge [4];
  ddr_rule_e   bank_ready_rule [4];
  int          bank_write_recovery [4];
  int          bank_read_end [4];
  int          bank_trcd [4];
  int          bank_tras [4];
  int          bank_trc [4];
  int          bank_trrd [4];
  int          bank_trp [4];

  int   last_refresh = LONG_AGO;
  int   last_refresh_trfc = TRFC;
  int   last_mode = LONG_AGO;
  int   last_mode_tmrd = TMRD;
  int   write_data_end = LONG_AGO;
  int   write_twtr = TWTR;
  logic mode_seen = 1'b0;
  logic refresh_seen = 1'b0;
  logic refresh_starved = 1'b0;

  // sparse storage and faults, keyed by {burst address, word}
  logic [47:0] memory [logic [23:0]];
  logic [47:0] read_fault [logic [23:0]];

  // DQ bus, one slot per cycle
  bus_use_e    bus_use [BUS_SLOTS];
  logic [21:0] bus_burst [BUS_SLOTS];
  logic [1:0]  bus_word [BUS_SLOTS];
  int          bus_tag [BUS_SLOTS];
  logic        bus_excused [BUS_SLOTS];
  int          next_tag = 0;
  int          missing_write_tag = -1;
  int          missing_read_tag = -1;
  logic        write_enable_stray = 1'b0;
  logic        read_enable_stray = 1'b0;

  // PHY read return
  read_return_t returns [$];
  int           last_return_due = 0;
  int           init_count = 0;
  logic         init_done = 1'b0;

  // statistics
  violation_t           pending_violations [$];
  event                 violation_seen;
  string                instance_path;
  int                   command_counter [DDR_COMMAND_KINDS];
  int                   violation_counter [DDR_RULES];
  logic [DDR_RULES-1:0] reported;

  initial begin
    if (READ_LATENCY < 1 || READ_LATENCY > MAX_READ_LATENCY) begin
      $fatal(1, "%m: READ_LATENCY %0d is outside 1 to %0d", READ_LATENCY, MAX_READ_LATENCY);
    end
    if (WRITE_LATENCY < 0 || WRITE_LATENCY > MAX_DFI_LATENCY || READ_ENABLE_LATENCY < 0 || READ_ENABLE_LATENCY > MAX_DFI_LATENCY) begin
      $fatal(1, "%m: DFI latencies must lie between 0 and %0d", MAX_DFI_LATENCY);
    end
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = '0;
      bank_activate[b] = LONG_AGO;
      bank_precharge[b] = LONG_AGO;
      bank_ready_rule[b] = RULE_TRP;
      bank_write_recovery[b] = LONG_AGO;
      bank_read_end[b] = LONG_AGO;
      bank_trcd[b] = TRCD;
      bank_tras[b] = TRAS;
      bank_trc[b] = TRC;
      bank_trrd[b] = TRRD;
      bank_trp[b] = TRP;
    end
    for (int s = 0; s < BUS_SLOTS; s++) begin
      bus_use[s] = BUS_IDLE;
      bus_burst[s] = '0;
      bus_word[s] = '0;
      bus_tag[s] = 0;
      bus_excused[s] = 1'b0;
    end
    for (int k = 0; k < DDR_COMMAND_KINDS; k++) begin
      command_counter[k] = 0;
    end
    for (int r = 0; r < DDR_RULES; r++) begin
      violation_counter[r] = 0;
    end
    reported = '0;
    instance_path = $sformatf("%m");
    dfi_rddata = '0;
    dfi_rddata_valid = 1'b0;
    dfi_init_complete = 1'b0;
  end

  // Each rule is reported at most once per command or bus cycle, so that one
  // bad command gives one message per broken rule. We print the messages from
  // a separate process, because string temporaries in the per-cycle path cost
  // more than the rest of the model.
  function automatic void report(input ddr_rule_e rule, input ddr_command_e kind, input int bank, input int other, input int value, input int needed);
    if (!reported[rule]) begin
      reported[rule] = 1'b1;
      violation_counter[rule] = violation_counter[rule] + 1;
      pending_violations.push_back('{rule: rule, kind: kind, bank: bank, other: other, value: value, needed: needed, cycle: cycle});
    end
  endfunction

  function automatic string describe(input violation_t violation);
    string command;
    command = command_name(violation.kind);
    case (violation.rule)
      RULE_TRCD: return $sformatf("%s to bank %0d, %0d cycles after ACT, %0d needed", command, violation.bank, violation.value, violation.needed);
      RULE_TRC: return $sformatf("ACT to bank %0d, %0d cycles after the last ACT to it, %0d needed", violation.bank, violation.value, violation.needed);
      RULE_TRRD: return $sformatf("ACT to bank %0d, %0d cycles after ACT to bank %0d, %0d needed", violation.bank, violation.value, violation.other, violation.needed);
      RULE_TRFC: return $sformatf("%s, %0d cycles after REF, %0d needed", command, violation.value, violation.needed);
      RULE_TMRD: return $sformatf("%s, %0d cycles after MRS or EMRS, %0d needed", command, violation.value, violation.needed);
      RULE_TWTR: return $sformatf("RD to bank %0d, %0d cycles after the end of write data, %0d needed", violation.bank, violation.value, violation.needed);
      RULE_TRAS: begin
        if (violation.kind == DDR_READ || violation.kind == DDR_WRITE) begin
          return $sformatf("auto-precharge of bank %0d would start %0d cycles after ACT, %0d needed", violation.bank, violation.value, violation.needed);
        end
        return $sformatf("%s of bank %0d, %0d cycles after ACT, %0d needed", command, violation.bank, violation.value, violation.needed);
      end
      RULE_TRP, RULE_TWR, RULE_READ_TO_PRECHARGE: return $sformatf("%s to bank %0d before cycle %0d", command, violation.bank, violation.value);
      RULE_BEFORE_INIT, RULE_CKE_LOW: return command;
      RULE_IDLE_BANK, RULE_ACTIVE_BANK, RULE_ACTIVATE_BEFORE_MRS: return $sformatf("%s to bank %0d", command, violation.bank);
      RULE_REFRESH_BANK_OPEN, RULE_MODE_BANK_OPEN: return $sformatf("%s with bank %0d open", command, violation.bank);
      RULE_BURST_LENGTH: return $sformatf("MRS with A[2:0] = %b", 3'(violation.value));
      RULE_COLUMN_ALIGN: return $sformatf("%s to bank %0d column %h", command, violation.bank, 10'(violation.value));
      RULE_UNSUPPORTED: return $sformatf("{cs_n, ras_n, cas_n, we_n} = %b with bank %0d", 4'(violation.value), violation.bank);
      RULE_BUS_COLLISION: return $sformatf("data of %s to bank %0d overlaps an earlier burst", command, violation.bank);
      RULE_WRITE_DATA_MISSING, RULE_READ_ENABLE_MISSING: return $sformatf("word %0d of the %s of burst %h", violation.other, command, 22'(violation.value));
      RULE_REFRESH_STARVED: return $sformatf("no REF since cycle %0d, interval %0d", violation.value, violation.needed);
      RULE_WRITE_DATA_UNEXPECTED, RULE_READ_ENABLE_UNEXPECTED: return $sformatf("no %s owns this bus cycle", command);
      RULE_DESELECT: return $sformatf("{cs_n, ras_n, cas_n, we_n} = %b with bank %0d and address %h, after bank %0d and address %h",
                                       4'(violation.value), violation.bank, 13'(violation.needed >> 13), violation.other, 13'(violation.needed));
      default: return command;
    endcase
  endfunction

  always @(violation_seen) begin
    while (pending_violations.size() != 0) begin
      $error("%s: %s at cycle %0d (%0t): %s", instance_path, rule_name(pending_violations[0].rule), pending_violations[0].cycle, $time, describe(pending_violations[0]));
      void'(pending_violations.pop_front());
    end
  end

  // command decode
  function automatic ddr_command_e decode(input logic [3:0] code, input logic [1:0] bank, input logic a10);
    // chip select high is DESELECT, a no-operation like NOP
    if (code[3]) begin
      return DDR_NOP;
    end
    case (code)
      4'b0111: return DDR_NOP;
      4'b0011: return DDR_ACTIVATE;
      4'b0101: return DDR_READ;
      4'b0100: return DDR_WRITE;
      4'b0010: return a10 ? DDR_PRECHARGE_ALL : DDR_PRECHARGE;
      4'b0001: return DDR_REFRESH;
      4'b0000: begin
        if (bank == 2'd0) begin
          return DDR_MRS;
        end
        if (bank == 2'd1) begin
          return DDR_EMRS;
        end
        return DDR_UNSUPPORTED;
      end
      default: return code[3] ? DDR_NOP : DDR_UNSUPPORTED;
    endcase
  endfunction

  // Between commands the bus carries DESELECT, with bank and address held.
  // A controller reset (dfi_init_start high) clears them, so the hold is
  // checked only between two cycles outside it.
  logic [12:0] last_address = '0;
  logic [1:0]  last_bank = '0;
  logic        last_init_start = 1'b1;

  function automatic void check_deselect();
    logic [3:0] code;
    logic held;
    code = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n};
    held = dfi_address == last_address && dfi_bank == last_bank;
    reported = '0;
    if (code == 4'b0111 || (dfi_cs_n && code != 4'b1111) || (dfi_cs_n && !held && !dfi_init_start && !last_init_start)) begin
      report(RULE_DESELECT, DDR_NOP, int'(dfi_bank), int'(last_bank), int'(code), int'({dfi_address, last_address}));
    end
    last_address = dfi_address;
    last_bank = dfi_bank;
    last_init_start = dfi_init_start;
  endfunction

  // DQ bus reservation
  function automatic void reserve_bus(input bus_use_e usage, input logic [21:0] burst, input int latency, input ddr_command_e kind, input int bank);
    logic [4:0] slot;
    logic collided;
    collided = 1'b0;
    for (int k = 0; k < BURST_CYCLES; k++) begin
      slot = 5'((cycle + latency + k) % BUS_SLOTS);
      if (bus_use[slot] != BUS_IDLE) begin
        bus_use[slot] = BUS_VOID;
        collided = 1'b1;
      end else begin
        bus_use[slot] = usage;
        bus_burst[slot] = burst;
        bus_word[slot] = 2'(k);
        bus_tag[slot] = next_tag;
        bus_excused[slot] = 1'b0;
      end
    end
    next_tag = next_tag + 1;
    if (collided) begin
      report(RULE_BUS_COLLISION, kind, bank, 0, 0, 0);
    end
  endfunction

  // A controller reset shows as dfi_init_start after init; bursts already on
  // the bus may then lose their enables without an error.
  function automatic void excuse_bus();
    for (int s = 0; s < BUS_SLOTS; s++) begin
      bus_excused[s] = 1'b1;
    end
  endfunction

  function automatic void check_bank_ready(input int bank, input ddr_command_e kind);
    if (cycle < bank_precharge[bank] + bank_trp[bank]) begin
      report(bank_ready_rule[bank], kind, bank, 0, bank_precharge[bank] + bank_trp[bank], 0);
    end
  endfunction

  // ACT
  function automatic void activate(input int bank, input logic [12:0] row);
    if (!mode_seen) begin
      report(RULE_ACTIVATE_BEFORE_MRS, DDR_ACTIVATE, bank, 0, 0, 0);
    end
    if (bank_open[bank]) begin
      report(RULE_ACTIVE_BANK, DDR_ACTIVATE, bank, 0, 0, 0);
    end else begin
      check_bank_ready(bank, DDR_ACTIVATE);
    end
    if (cycle < bank_activate[bank] + bank_trc[bank]) begin
      report(RULE_TRC, DDR_ACTIVATE, bank, 0, cycle - bank_activate[bank], bank_trc[bank]);
    end
    for (int b = 0; b < 4; b++) begin
      if (b != bank && cycle < bank_activate[b] + bank_trrd[b]) begin
        report(RULE_TRRD, DDR_ACTIVATE, bank, b, cycle - bank_activate[b], bank_trrd[b]);
      end
    end
    bank_open[bank] = 1'b1;
    bank_row[bank] = row;
    bank_activate[bank] = cycle;
    bank_trcd[bank] = trcd;
    bank_tras[bank] = tras;
    bank_trc[bank] = trc;
    bank_trrd[bank] = trrd;
  endfunction

  // RD and WR, with auto-precharge on A10
  function automatic void access(input int bank, input logic [10:0] address, input logic write);
    ddr_command_e kind;
    logic [21:0] burst;
    int precharge_start;
    kind = write ? DDR_WRITE : DDR_READ;
    if (!bank_open[bank]) begin
      report(RULE_IDLE_BANK, kind, bank, 0, 0, 0);
      reserve_bus(BUS_VOID, '0, write ? write_latency : read_enable_latency, kind, bank);
      return;
    end
    if (cycle < bank_activate[bank] + bank_trcd[bank]) begin
      report(RULE_TRCD, kind, bank, 0, cycle - bank_activate[bank], bank_trcd[bank]);
    end
    if (!write && cycle < write_data_end + write_twtr) begin
      report(RULE_TWTR, kind, bank, 0, cycle - write_data_end, write_twtr);
    end
    if (address[2:0] != 3'd0) begin
      report(RULE_COLUMN_ALIGN, kind, bank, 0, int'(address[9:0]), 0);
    end

    // Write recovery and tWTR count from the end of the last data cycle, so with
    // the default timings a WR in cycle t allows PRE in t + 7 and RD in t + 6.
    burst = {bank_row[bank], address[9:3], 2'(bank)};
    if (write) begin
      reserve_bus(BUS_WRITE, burst, write_latency, kind, bank);
      write_data_end = cycle + write_latency + BURST_CYCLES;
      write_twtr = twtr;
      bank_write_recovery[bank] = write_data_end + twr;
      precharge_start = bank_write_recovery[bank];
    end else begin
      reserve_bus(BUS_READ, burst, read_enable_latency, kind, bank);
      bank_read_end[bank] = cycle + BURST_CYCLES;
      precharge_start = bank_read_end[bank];
    end

    if (address[10]) begin
      if (precharge_start < bank_activate[bank] + bank_tras[bank]) begin
        report(RULE_TRAS, kind, bank, 0, precharge_start - bank_activate[bank], bank_tras[bank]);
      end
      bank_open[bank] = 1'b0;
      bank_precharge[bank] = precharge_start;
      bank_trp[bank] = trp;
      bank_ready_rule[bank] = write ? RULE_TWR : RULE_TRP;
    end
  endfunction

  // PRE and PREA
  function automatic void precharge(input logic [3:0] banks, input ddr_command_e kind);
    for (int b = 0; b < 4; b++) begin
      if (banks[b] && (bank_open[b] || cycle < bank_precharge[b])) begin
        if (cycle < bank_activate[b] + bank_tras[b]) begin
          report(RULE_TRAS, kind, b, 0, cycle - bank_activate[b], bank_tras[b]);
        end
        if (cycle < bank_write_recovery[b]) begin
          report(RULE_TWR, kind, b, 0, bank_write_recovery[b], 0);
        end
        if (cycle < bank_read_end[b]) begin
          report(RULE_READ_TO_PRECHARGE, kind, b, 0, bank_read_end[b], 0);
        end
        bank_open[b] = 1'b0;
        bank_precharge[b] = cycle;
        bank_trp[b] = trp;
        bank_ready_rule[b] = RULE_TRP;
      end
    end
  endfunction

  // REF, MRS and EMRS need every bank closed
  function automatic void check_all_closed(input ddr_rule_e open_rule, input ddr_command_e kind);
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b]) begin
        report(open_rule, kind, b, 0, 0, 0);
      end else begin
        check_bank_ready(b, kind);
      end
    end
  endfunction

  function automatic void refresh();
    check_all_closed(RULE_REFRESH_BANK_OPEN, DDR_REFRESH);
    last_refresh = cycle;
    last_refresh_trfc = trfc;
    refresh_seen = 1'b1;
    refresh_starved = 1'b0;
  endfunction

  function automatic void set_mode(input ddr_command_e kind, input logic [2:0] burst_length);
    check_all_closed(RULE_MODE_BANK_OPEN, kind);
    if (kind == DDR_MRS) begin
      if (burst_length != BURST_LENGTH_8) begin
        report(RULE_BURST_LENGTH, kind, 0, 0, int'(burst_length), 0);
      end
      mode_seen = 1'b1;
    end
    last_mode = cycle;
    last_mode_tmrd = tmrd;
  endfunction

  function automatic void command();
    ddr_command_e kind;
    int bank;
    kind = decode({dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n}, dfi_bank, dfi_address[10]);
    bank = int'(dfi_bank);
    command_counter[kind] = command_counter[kind] + 1;
    if (kind == DDR_NOP) begin
      return;
    end

    reported = '0;
    if (!dfi_init_complete) begin
      report(RULE_BEFORE_INIT, kind, bank, 0, 0, 0);
    end
    if (!dfi_cke) begin
      report(RULE_CKE_LOW, kind, bank, 0, 0, 0);
    end
    if (cycle < last_refresh + last_refresh_trfc) begin
      report(RULE_TRFC, kind, bank, 0, cycle - last_refresh, last_refresh_trfc);
    end
    if (cycle < last_mode + last_mode_tmrd) begin
      report(RULE_TMRD, kind, bank, 0, cycle - last_mode, last_mode_tmrd);
    end

    case (kind)
      DDR_ACTIVATE: activate(bank, dfi_address);
      DDR_READ: access(bank, dfi_address[10:0], 1'b0);
      DDR_WRITE: access(bank, dfi_address[10:0], 1'b1);
      DDR_PRECHARGE: precharge(4'b0001 << bank, kind);
      DDR_PRECHARGE_ALL: precharge(4'b1111, kind);
      DDR_REFRESH: refresh();
      DDR_MRS: set_mode(kind, dfi_address[2:0]);
      DDR_EMRS: set_mode(kind, dfi_address[2:0]);
      default: report(RULE_UNSUPPORTED, kind, bank, 0, int'({dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n}), 0);
    endcase
  endfunction

  // device read, with a one-shot read-path fault
  function automatic logic [47:0] device_read(input logic [21:0] burst, input logic [1:0] word);
    logic [47:0] data;
    data = peek(burst, word);
    if (read_fault.size() != 0 && read_fault.exists({burst, word})) begin
      data = data ^ read_fault[{burst, word}];
      read_fault.delete({burst, word});
    end
    return data;
  endfunction

  function automatic void queue_return(input logic [47:0] data);
    int due;
    due = cycle + read_latency + read_delay;
    read_delay = 0;
    if (due <= last_return_due) begin
      due = last_return_due + 1;
    end
    last_return_due = due;
    returns.push_back('{data: data, due: due});
  endfunction

  // data of this cycle on the DQ bus
  function automatic void move_data();
    logic [4:0] slot;
    bus_use_e usage;
    logic [47:0] device_word;
    slot = 5'(cycle % BUS_SLOTS);
    usage = bus_use[slot];
    reported = '0;

    if (dfi_wrdata_en) begin
      if (usage == BUS_WRITE) begin
        memory[{bus_burst[slot], bus_word[slot]}] = dfi_wrdata;
      end else if (usage != BUS_VOID && !write_enable_stray) begin
        report(RULE_WRITE_DATA_UNEXPECTED, DDR_WRITE, 0, 0, 0, 0);
      end
      write_enable_stray = usage != BUS_WRITE && usage != BUS_VOID;
    end else begin
      write_enable_stray = 1'b0;
      if (usage == BUS_WRITE && !bus_excused[slot] && bus_tag[slot] != missing_write_tag) begin
        report(RULE_WRITE_DATA_MISSING, DDR_WRITE, 0, int'(bus_word[slot]), int'(bus_burst[slot]), 0);
        missing_write_tag = bus_tag[slot];
      end
    end

    device_word = GARBAGE_WORD;
    if (usage == BUS_READ) begin
      device_word = device_read(bus_burst[slot], bus_word[slot]);
    end
    if (dfi_rddata_en) begin
      if ((usage == BUS_IDLE || usage == BUS_WRITE) && !read_enable_stray) begin
        report(RULE_READ_ENABLE_UNEXPECTED, DDR_READ, 0, 0, 0, 0);
      end
      read_enable_stray = usage == BUS_IDLE || usage == BUS_WRITE;
      queue_return(device_word);
    end else begin
      read_enable_stray = 1'b0;
      if (usage == BUS_READ && !bus_excused[slot] && bus_tag[slot] != missing_read_tag) begin
        report(RULE_READ_ENABLE_MISSING, DDR_READ, 0, int'(bus_word[slot]), int'(bus_burst[slot]), 0);
        missing_read_tag = bus_tag[slot];
      end
    end

    bus_use[slot] = BUS_IDLE;
  endfunction

  function automatic void check_refresh();
    if (refresh_seen && !refresh_starved && cycle - last_refresh > REFRESH_POSTPONE_LIMIT * refresh_interval) begin
      reported = '0;
      report(RULE_REFRESH_STARVED, DDR_NOP, 0, 0, last_refresh, refresh_interval);
      refresh_starved = 1'b1;
    end
  endfunction

  function automatic void step();
    cycle = cycle + 1;
    if (dfi_init_start && dfi_init_complete) begin
      excuse_bus();
    end
    check_deselect();
    command();
    move_data();
    check_refresh();
    if (!init_done && dfi_init_start) begin
      init_count = init_count + 1;
      init_done = init_count >= INIT_CYCLES;
    end
  endfunction

  // cycle
  always @(posedge clk) begin
    step();
    if (pending_violations.size() != 0) begin
      -> violation_seen;
    end
    dfi_init_complete <= init_done;
    if (returns.size() != 0 && returns[0].due <= cycle + 1) begin
      dfi_rddata <= returns[0].data;
      dfi_rddata_valid <= 1'b1;
      returns.pop_front();
    end else begin
      dfi_rddata <= '0;
      dfi_rddata_valid <= 1'b0;
    end
  end

  // backdoor
  function automatic logic [47:0] peek(input logic [21:0] burst_address, input logic [1:0] word);
    if (memory.exists({burst_address, word})) begin
      return memory[{burst_address, word}];
    end
    return UNWRITTEN_WORD;
  endfunction

  function automatic void poke(input logic [21:0] burst_address, input logic [1:0] word, input logic [47:0] data);
    memory[{burst_address, word}] = data;
  endfunction

  function automatic void flip(input logic [21:0] burst_address, input logic [1:0] word, input logic [47:0] mask);
    memory[{burst_address, word}] = peek(burst_address, word) ^ mask;
  endfunction

  function automatic void inject_read_fault(input logic [21:0] burst_address, input logic [1:0] word, input logic [47:0] mask);
    if (read_fault.exists({burst_address, word})) begin
      read_fault[{burst_address, word}] = read_fault[{burst_address, word}] ^ mask;
    end else begin
      read_fault[{burst_address, word}] = mask;
    end
  endfunction

  // bench controls
  function automatic void delay_next_read(input int cycles);
    read_delay = cycles;
  endfunction

  function automatic void set_dfi_latency(input int write_cycles, input int read_enable_cycles);
    if (write_cycles < 0 || write_cycles > MAX_DFI_LATENCY || read_enable_cycles < 0 || read_enable_cycles > MAX_DFI_LATENCY) begin
      $fatal(1, "%m: DFI latencies must lie between 0 and %0d", MAX_DFI_LATENCY);
    end
    write_latency = write_cycles;
    read_enable_latency = read_enable_cycles;
  endfunction

  function automatic void set_read_latency(input int cycles);
    if (cycles < 1 || cycles > MAX_READ_LATENCY) begin
      $fatal(1, "%m: read latency %0d is outside 1 to %0d", cycles, MAX_READ_LATENCY);
    end
    read_latency = cycles;
  endfunction

  function automatic void set_timings(input int rcd, input int rp, input int ras, input int rc, input int rrd,
                                      input int wr, input int wtr, input int rfc, input int mrd);
    trcd = rcd;
    trp = rp;
    tras = ras;
    trc = rc;
    trrd = rrd;
    twr = wr;
    twtr = wtr;
    trfc = rfc;
    tmrd = mrd;
  endfunction

  function automatic void set_refresh_interval(input int cycles);
    refresh_interval = cycles;
  endfunction

  function automatic void restart_refresh_check();
    refresh_seen = 1'b0;
    refresh_starved = 1'b0;
  endfunction

  // statistics
  function automatic int command_count(input ddr_command_e kind);
    return command_counter[kind];
  endfunction

  function automatic void clear_command_counts();
    for (int k = 0; k < DDR_COMMAND_KINDS; k++) begin
      command_counter[k] = 0;
    end
  endfunction

  function automatic int violations(input ddr_rule_e rule);
    return violation_counter[rule];
  endfunction

  function automatic int total_violations();
    int total;
    total = 0;
    for (int r = 0; r < DDR_RULES; r++) begin
      total = total + violation_counter[r];
    end
    return total;
  endfunction

  function automatic int returns_pending();
    return returns.size();
  endfunction

  function automatic logic [3:0] open_banks();
    logic [3:0] banks;
    for (int b = 0; b < 4; b++) begin
      banks[b] = bank_open[b];
    end
    return banks;
  endfunction

endmodule
