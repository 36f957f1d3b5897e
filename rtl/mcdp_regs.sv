// AXI4-Lite register file on cfg_clk. It takes one write and one read at a
// time and answers the configuration registers itself. An access to a
// core-domain register goes to the bridge as a request held for one cfg_clk
// cycle, and we wait for the bridge's answer or for the core to enter reset.
module mcdp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_next_n,
  input  logic        test_mode,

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

  // phase marker
  input  logic        core_phase,
  output logic        core_phase_seen,

  // access to the core-domain registers
  output logic        access_req,
  output logic        access_write,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic        access_slverr,
  input  logic [31:0] access_rdata,

  // core status and events
  input  logic        core_ready,
  input  logic [3:0]  init_complete,
  input  logic [3:0]  chan_idle,
  input  logic        dcmd_busy,
  input  logic        apply_done,
  input  logic [3:0]  core_events,

  // settings
  output logic        apply_pending,
  output logic        ref_en,
  output logic [3:0]  trcd,
  output logic [3:0]  trp,
  output logic [4:0]  tras,
  output logic [4:0]  trc,
  output logic [3:0]  trrd,
  output logic [3:0]  twr,
  output logic [3:0]  twtr,
  output logic [5:0]  trfc,
  output logic [3:0]  tmrd,
  output logic [3:0]  wrlat,
  output logic [3:0]  rdlat,
  output logic [15:0] trefi
);

  import mcdp_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4D434450;

  // word addresses, byte address bits [11:2]
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_TIMING0 = 10'h004;
  localparam logic [9:0] WORD_TIMING1 = 10'h005;
  localparam logic [9:0] WORD_REFRESH = 10'h006;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h018;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h019;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // phase marker sample
  // No reset: it samples the core toggle on every edge, and a reset here
  // would give the core a wrong phase for one cycle.
  always_ff @(posedge clk) begin
    core_phase_seen <= core_phase;
  end

  // address and data holding
  logic       aw_take;
  logic       w_take;
  logic       ar_take;
  logic       b_done;
  logic       r_done;
  logic       aw_full;
  logic       w_full;
  logic       ar_full;
  logic [9:0] aw_word;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic [9:0] ar_word;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign ar_take = axil_arvalid & axil_arready;
  assign b_done = axil_bvalid & axil_bready;
  assign r_done = axil_rvalid & axil_rready;

  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign aw_full_next = aw_full ? !b_done : aw_take;
  assign w_full_next = w_full ? !b_done : w_take;
  assign ar_full_next = ar_full ? !r_done : ar_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  // The port's readies and valids clear synchronously, on the edge after
  // which rst_n is low (rst_next_n is rst_n's value after the next edge), so
  // a reset's assertion changes the pins only on clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_next_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      axil_awready <= !aw_full_next;
      axil_wready <= !w_full_next;
      axil_arready <= !ar_full_next;
    end
  end

  logic aw_clk;
  logic w_clk;
  logic ar_clk;

  mcdp_clock_gate u_aw_gate (
    .clk(clk),
    .enable(aw_take),
    .test_enable(test_mode),
    .gated_clk(aw_clk)
  );

  mcdp_clock_gate u_w_gate (
    .clk(clk),
    .enable(w_take),
    .test_enable(test_mode),
    .gated_clk(w_clk)
  );

  mcdp_clock_gate u_ar_gate (
    .clk(clk),
    .enable(ar_take),
    .test_enable(test_mode),
    .gated_clk(ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= axil_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_data <= axil_wdata;
    w_strb <= axil_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_word <= axil_araddr[11:2];
  end

  // access scheduling
  // Writes and reads take turns when both wait.
  logic       op_busy;
  logic       op_write;
  logic       write_started;
  logic       read_started;
  logic       prefer_read;
  logic       write_waiting;
  logic       read_waiting;
  logic       start_write;
  logic       start_read;
  logic       start_any;
  logic [9:0] op_word;

  assign write_waiting = aw_full & w_full & !write_started;
  assign read_waiting = ar_full & !read_started;
  assign start_write = !op_busy & write_waiting & (!read_waiting | !prefer_read);
  assign start_read = !op_busy & read_waiting & !start_write;
  assign start_any = start_write | start_read;
  assign op_word = start_write ? aw_word : ar_word;

  // decode
  logic op_core;
  logic sel_id;
  logic sel_ctrl;
  logic sel_status;
  logic sel_timing0;
  logic sel_timing1;
  logic sel_refresh;
  logic sel_irq_status;
  logic sel_irq_enable;
  logic sel_local;

  // words 0x08 to 0x17 (0x020 to 0x05C) belong to the core
  assign op_core = (op_word[9:5] == 5'd0) & (op_word[4] ^ op_word[3]);
  assign sel_id = op_word == WORD_ID;
  assign sel_ctrl = op_word == WORD_CTRL;
  assign sel_status = op_word == WORD_STATUS;
  assign sel_timing0 = op_word == WORD_TIMING0;
  assign sel_timing1 = op_word == WORD_TIMING1;
  assign sel_refresh = op_word == WORD_REFRESH;
  assign sel_irq_status = op_word == WORD_IRQ_STATUS;
  assign sel_irq_enable = op_word == WORD_IRQ_ENABLE;
  assign sel_local = sel_id | sel_ctrl | sel_status | sel_timing0 | sel_timing1 | sel_refresh | sel_irq_status | sel_irq_enable;

  // core access
  logic start_core;
  logic local_done;
  logic local_error;
  logic core_done;
  logic core_error;

  assign start_core = start_any & op_core & core_ready;
  assign local_done = start_any & !start_core;
  assign local_error = op_core | !sel_local;
  assign core_done = op_busy & (access_ack | !core_ready);
  assign core_error = !access_ack | access_slverr;

  logic access_clk;

  mcdp_clock_gate u_access_gate (
    .clk(clk),
    .enable(start_core),
    .test_enable(test_mode),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= start_write;
    access_addr <= op_word[5:0];
    access_wdata <= w_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_req <= 1'b0;
      op_busy <= 1'b0;
      op_write <= 1'b0;
      write_started <= 1'b0;
      read_started <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      access_req <= start_core;
      if (start_core) begin
        op_busy <= 1'b1;
        op_write <= start_write;
      end else if (core_done) begin
        op_busy <= 1'b0;
      end
      if (start_write) begin
        write_started <= 1'b1;
      end else if (b_done) begin
        write_started <= 1'b0;
      end
      if (start_read) begin
        read_started <= 1'b1;
      end else if (r_done) begin
        read_started <= 1'b0;
      end
      if (start_any) begin
        prefer_read <= start_write;
      end
    end
  end

  // responses
  logic       write_done;
  logic       read_done;
  logic       op_error;
  logic [31:0] local_rdata;
  logic [31:0] read_value;

  assign write_done = (local_done & start_write) | (core_done & op_write);
  assign read_done = (local_done & start_read) | (core_done & !op_write);
  assign op_error = local_done ? local_error : core_error;
  assign read_value = local_done ? local_rdata : access_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_bresp <= RESP_OKAY;
    end else if (write_done) begin
      axil_bresp <= op_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_next_n) begin
      axil_bvalid <= 1'b0;
    end else if (write_done) begin
      axil_bvalid <= 1'b1;
    end else if (b_done) begin
      axil_bvalid <= 1'b0;
    end
  end

  // Gates in front of registers with a reset value open during reset, so that
  // the reset also reaches them in a simulation that starts from zeros.
  logic rdata_clk;
  logic rdata_enable;

  assign rdata_enable = read_done | !rst_n;

  mcdp_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_enable),
    .test_enable(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_rdata <= '0;
      axil_rresp <= RESP_OKAY;
    end else begin
      axil_rdata <= op_error ? 32'd0 : read_value;
      axil_rresp <= op_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_next_n) begin
      axil_rvalid <= 1'b0;
    end else begin
      if (read_done) begin
        axil_rvalid <= 1'b1;
      end else if (r_done) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  // register images
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [31:0] timing0_value;
  logic [31:0] timing1_value;
  logic [31:0] refresh_value;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;

  assign ctrl_value = {30'd0, apply_pending, ref_en};
  assign status_value = {21'd0, dcmd_busy, apply_pending, !core_ready, chan_idle, init_complete};
  assign timing0_value = {4'd0, trrd, 3'd0, trc, 3'd0, tras, trp, trcd};
  assign timing1_value = {4'd0, rdlat, wrlat, tmrd, 2'd0, trfc, twtr, twr};
  assign refresh_value = {16'd0, trefi};

  always_comb begin
    local_rdata = 32'd0;
    if (sel_id) begin
      local_rdata = ID_VALUE;
    end
    if (sel_ctrl) begin
      local_rdata = ctrl_value;
    end
    if (sel_status) begin
      local_rdata = status_value;
    end
    if (sel_timing0) begin
      local_rdata = timing0_value;
    end
    if (sel_timing1) begin
      local_rdata = timing1_value;
    end
    if (sel_refresh) begin
      local_rdata = refresh_value;
    end
    if (sel_irq_status) begin
      local_rdata = {28'd0, irq_status};
    end
    if (sel_irq_enable) begin
      local_rdata = {28'd0, irq_enable};
    end
  end

  // timing and refresh settings
  // Every field lies within one byte, so a strobe selects whole fields.
  logic local_write;
  logic write_timing0;
  logic write_timing1;
  logic write_refresh;
  logic write_misc;
  logic timing0_clk;
  logic timing1_clk;
  logic refresh_clk;
  logic misc_clk;

  assign local_write = local_done & start_write;
  assign write_timing0 = (local_write & sel_timing0) | !rst_n;
  assign write_timing1 = (local_write & sel_timing1) | !rst_n;
  assign write_refresh = (local_write & sel_refresh) | !rst_n;
  assign write_misc = (local_write & (sel_ctrl | sel_irq_enable) & w_strb[0]) | !rst_n;

  mcdp_clock_gate u_timing0_gate (
    .clk(clk),
    .enable(write_timing0),
    .test_enable(test_mode),
    .gated_clk(timing0_clk)
  );

  mcdp_clock_gate u_timing1_gate (
    .clk(clk),
    .enable(write_timing1),
    .test_enable(test_mode),
    .gated_clk(timing1_clk)
  );

  mcdp_clock_gate u_refresh_gate (
    .clk(clk),
    .enable(write_refresh),
    .test_enable(test_mode),
    .gated_clk(refresh_clk)
  );

  mcdp_clock_gate u_misc_gate (
    .clk(clk),
    .enable(write_misc),
    .test_enable(test_mode),
    .gated_clk(misc_clk)
  );

  always_ff @(posedge timing0_clk or negedge rst_n) begin
    if (!rst_n) begin
      trcd <= DEFAULT_TRCD;
      trp <= DEFAULT_TRP;
      tras <= DEFAULT_TRAS;
      trc <= DEFAULT_TRC;
      trrd <= DEFAULT_TRRD;
    end else begin
      if (w_strb[0]) begin
        trcd <= w_data[3:0];
        trp <= w_data[7:4];
      end
      if (w_strb[1]) begin
        tras <= w_data[12:8];
      end
      if (w_strb[2]) begin
        trc <= w_data[20:16];
      end
      if (w_strb[3]) begin
        trrd <= w_data[27:24];
      end
    end
  end

  always_ff @(posedge timing1_clk or negedge rst_n) begin
    if (!rst_n) begin
      twr <= DEFAULT_TWR;
      twtr <= DEFAULT_TWTR;
      trfc <= DEFAULT_TRFC;
      tmrd <= DEFAULT_TMRD;
      wrlat <= DEFAULT_WRLAT;
      rdlat <= DEFAULT_RDLAT;
    end else begin
      if (w_strb[0]) begin
        twr <= w_data[3:0];
        twtr <= w_data[7:4];
      end
      if (w_strb[1]) begin
        trfc <= w_data[13:8];
      end
      if (w_strb[2]) begin
        tmrd <= w_data[19:16];
        wrlat <= w_data[23:20];
      end
      if (w_strb[3]) begin
        rdlat <= w_data[27:24];
      end
    end
  end

  always_ff @(posedge refresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      trefi <= DEFAULT_TREFI;
    end else begin
      if (w_strb[0]) begin
        trefi[7:0] <= w_data[7:0];
      end
      if (w_strb[1]) begin
        trefi[15:8] <= w_data[15:8];
      end
    end
  end

  always_ff @(posedge misc_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_en <= 1'b0;
      irq_enable <= 4'd0;
    end else begin
      if (sel_ctrl) begin
        ref_en <= w_data[0];
      end
      if (sel_irq_enable) begin
        irq_enable <= w_data[3:0];
      end
    end
  end

  // apply request
  // A second APPLY in the cycle that the bridge reports the load keeps the
  // request pending, so it is carried out again. A request taken on the
  // load edge itself is not in that load either, and apply_done arrives one
  // edge later. apply_request_last keeps such a request pending through it.
  logic apply_request;
  logic apply_request_last;

  assign apply_request = local_write & sel_ctrl & w_strb[0] & w_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
      apply_request_last <= 1'b0;
    end else begin
      apply_pending <= (apply_pending & !(apply_done & !apply_request_last)) | apply_request;
      apply_request_last <= apply_request;
    end
  end

  // interrupt
  logic [3:0] irq_clear;

  assign irq_clear = (local_write & sel_irq_status & w_strb[0]) ? w_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | core_events;
    end
  end

  // The pin clears synchronously, on the edge after which rst_n is low, as
  // the port's readies and valids do, so a reset's assertion changes it only
  // on clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_next_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // checks from the first reset on, as in the bridge
  // A request taken on the edge before apply_done is still pending after it.
  logic checking = 1'b0;
  logic done_after_request;

  always_ff @(posedge clk) begin
    done_after_request <= apply_done & apply_request_last;
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!done_after_request || apply_pending);
    end
  end

endmodule
