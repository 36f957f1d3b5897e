// Error log: a 16-entry FIFO of error events with two saturating counters.
// Events are registered on arrival, then all events of one cycle enter the
// FIFO together in the order fold check, channel 0 to 3. An event that finds
// the log full is dropped and sets overflow, as does one that a channel had to
// drop itself. The counters see every event, logged or not.
module mcdp_errlog (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // channel events, channel n in bits [n*W +: W]
  input  logic [3:0]  err_valid,
  input  logic [3:0]  err_uncorr,
  input  logic [7:0]  err_source,
  input  logic [95:0] err_addr,
  input  logic [63:0] err_syndrome,
  input  logic [3:0]  err_lost,

  // address faults of the AXI4 port
  input  logic        fold_err_valid,
  input  logic [27:0] fold_err_addr,
  input  logic [6:0]  fold_err_syndrome,

  // register access
  input  logic        pop_write,
  input  logic [1:0]  pop_data,
  input  logic        corr_clear,
  input  logic        uncorr_clear,
  output logic [31:0] status,
  output logic [31:0] info,
  output logic [31:0] addr,
  output logic [15:0] corr_count,
  output logic [15:0] uncorr_count,

  // interrupt events
  output logic        log_event,
  output logic        lost_event
);

  localparam int SOURCES = 5;
  localparam int DEPTH = 16;
  localparam int ENTRY_BITS = 48;
  localparam logic [2:0] KIND_ADDRESS_FAULT = 3'd6;
  localparam logic [2:0] SOURCE_FOLD = 3'd4;

  // entry fields: {source, kind, syndrome, word address}
  function automatic logic [ENTRY_BITS-1:0] make_entry(input logic [2:0] source, input logic [2:0] kind, input logic [15:0] syndrome, input logic [25:0] word);
    return {source, kind, syndrome, word};
  endfunction

  // arriving events, fold check first
  logic [ENTRY_BITS-1:0] arriving [SOURCES];
  logic [SOURCES-1:0]    arriving_valid;
  logic [SOURCES-1:0]    arriving_corrected;

  assign arriving[0] = make_entry(SOURCE_FOLD, KIND_ADDRESS_FAULT, {9'd0, fold_err_syndrome}, {fold_err_addr[27:4], 2'b00});
  assign arriving_valid[0] = fold_err_valid;
  assign arriving_corrected[0] = 1'b0;

  for (genvar n = 0; n < 4; n++) begin : g_channel_event
    logic [2:0]  kind;
    logic [25:0] word;

    assign kind = {err_source[2*n +: 2], err_uncorr[n]};
    assign word = {err_addr[24*n+2 +: 22], 2'(n), err_addr[24*n +: 2]};
    assign arriving[n+1] = make_entry(3'(n), kind, err_syndrome[16*n +: 16], word);
    assign arriving_valid[n+1] = err_valid[n];
    assign arriving_corrected[n+1] = !err_uncorr[n];
  end

  // input registers
  logic [ENTRY_BITS-1:0] event_entry [SOURCES];
  logic [SOURCES-1:0]    event_valid;
  logic [SOURCES-1:0]    event_corrected;
  logic [3:0]            event_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= '0;
      event_lost <= '0;
    end else begin
      event_valid <= arriving_valid;
      event_lost <= err_lost;
    end
  end

  for (genvar j = 0; j < SOURCES; j++) begin : g_input
    logic input_clk;

    mcdp_clock_gate u_input_gate (
      .clk(clk),
      .enable(arriving_valid[j]),
      .test_enable(test_mode),
      .gated_clk(input_clk)
    );

    logic [ENTRY_BITS-1:0] held;
    logic                  held_corrected;

    always_ff @(posedge input_clk) begin
      held <= arriving[j];
      held_corrected <= arriving_corrected[j];
    end

    assign event_entry[j] = held;
    assign event_corrected[j] = held_corrected;
  end

  // places in the FIFO
  logic [4:0] count;
  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] room;
  logic [3:0] target [SOURCES];
  logic [SOURCES-1:0] accept;
  logic [2:0] valid_total;
  logic [2:0] accept_total;

  assign room = 5'(DEPTH) - count;

  always_comb begin
    valid_total = 3'd0;
    accept_total = 3'd0;
    for (int j = 0; j < SOURCES; j++) begin
      accept[j] = event_valid[j] && ({2'd0, valid_total} < room);
      target[j] = tail + {1'b0, valid_total};
      valid_total = valid_total + {2'd0, event_valid[j]};
      accept_total = accept_total + {2'd0, accept[j]};
    end
  end

  // write banks
  // Entry i sits in bank i mod 8. The events of one cycle go to consecutive
  // entries, so no two of them share a bank, and each bank needs one write
  // port instead of each entry needing one per source.
  localparam int BANKS = 8;

  logic [ENTRY_BITS-1:0] bank_data [BANKS];
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0]      bank_upper;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SOURCES-1:0]    hit;
    logic [ENTRY_BITS-1:0] data;
    logic                  upper;

    always_comb begin
      data = '0;
      upper = 1'b0;
      for (int j = 0; j < SOURCES; j++) begin
        hit[j] = accept[j] && (target[j][2:0] == 3'(b));
        data = data | ({ENTRY_BITS{hit[j]}} & event_entry[j]);
        upper = upper | (hit[j] & target[j][3]);
      end
    end

    assign bank_data[b] = data;
    assign bank_upper[b] = upper;
    assign bank_write[b] = |hit;
  end

  // entries
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] held;

    assign entry_write = bank_write[i % BANKS] & (bank_upper[i % BANKS] == (i >= BANKS));

    mcdp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= bank_data[i % BANKS];
    end

    assign entry[i] = held;
  end

  // pointers
  logic pop;
  logic clear_overflow;
  logic pop_taken;

  assign pop = pop_write & pop_data[0];
  assign clear_overflow = pop_write & pop_data[1];
  logic pointer_enable;
  logic pointer_clk;

  assign pop_taken = pop & (count != 5'd0);
  // The pointer and counter gates open during reset, so that the reset also
  // reaches them in a simulation that starts from zeros.
  assign pointer_enable = (accept_total != 3'd0) | pop_taken | !rst_n;

  mcdp_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .test_enable(test_mode),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      count <= count + {2'd0, accept_total} - {4'd0, pop_taken};
      head <= head + {3'd0, pop_taken};
      tail <= tail + {1'b0, accept_total};
    end
  end

  // overflow
  logic overflow;

  assign log_event = accept_total != 3'd0;
  assign lost_event = (valid_total != accept_total) | (|event_lost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (overflow & !clear_overflow) | lost_event;
    end
  end

  // counters
  // An event lost inside a channel is counted as uncorrectable, because its
  // kind is not known.
  logic [2:0] corr_events;
  logic [3:0] uncorr_events;

  always_comb begin
    corr_events = 3'd0;
    uncorr_events = 4'd0;
    for (int j = 0; j < SOURCES; j++) begin
      if (event_valid[j] && event_corrected[j]) begin
        corr_events = corr_events + 3'd1;
      end
      if (event_valid[j] && !event_corrected[j]) begin
        uncorr_events = uncorr_events + 4'd1;
      end
    end
    for (int n = 0; n < 4; n++) begin
      uncorr_events = uncorr_events + {3'd0, event_lost[n]};
    end
  end

  function automatic logic [15:0] add_saturating(input logic [15:0] value, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {13'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic corr_enable;
  logic uncorr_enable;
  logic corr_clk;
  logic uncorr_clk;

  assign corr_enable = corr_clear | (corr_events != 3'd0) | !rst_n;
  assign uncorr_enable = uncorr_clear | (uncorr_events != 4'd0) | !rst_n;

  mcdp_clock_gate u_corr_gate (
    .clk(clk),
    .enable(corr_enable),
    .test_enable(test_mode),
    .gated_clk(corr_clk)
  );

  mcdp_clock_gate u_uncorr_gate (
    .clk(clk),
    .enable(uncorr_enable),
    .test_enable(test_mode),
    .gated_clk(uncorr_clk)
  );

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_count <= '0;
    end else begin
      corr_count <= corr_clear ? 16'd0 : add_saturating(corr_count, {1'b0, corr_events});
    end
  end

  always_ff @(posedge uncorr_clk or negedge rst_n) begin
    if (!rst_n) begin
      uncorr_count <= '0;
    end else begin
      uncorr_count <= uncorr_clear ? 16'd0 : add_saturating(uncorr_count, uncorr_events);
    end
  end

  // head entry
  logic [ENTRY_BITS-1:0] head_entry;

  assign head_entry = (count != 5'd0) ? entry[head] : '0;
  assign status = {23'd0, overflow, 3'd0, count};
  assign info = {head_entry[41:26], 9'd0, head_entry[44:42], 1'b0, head_entry[47:45]};
  assign addr = {4'd0, head_entry[25:0], 2'b00};

endmodule
