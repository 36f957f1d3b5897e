// Core side of the register bridge, which holds every path between cfg_clk and
// clk but the settings' path into their shadow copies. A core toggle sampled on cfg_clk tells us which core cycle ends on
// a cfg_clk edge (the late half). Register accesses and applies are taken only
// in the late half, and every signal back to the register file changes only at
// its end, so each side sees each event once. After reset we load the shadow
// copies before releasing the rest of the core, then count the quiet window.
module mcdp_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // for the checks alone
  input  logic        cfg_clk,

  // core reset warning and configuration reset state
  input  logic        core_warn_n,
  input  logic        cfg_warn_n,
  input  logic        cfg_rst_n,

  // next state of released, for its copy in each region of the core
  output logic        release_next,
  output logic        core_ready,

  // phase marker
  output logic        core_phase,
  input  logic        core_phase_seen,

  // access from the register file
  input  logic        access_req,
  input  logic        access_write,
  input  logic [5:0]  access_addr,
  output logic        access_ack,
  output logic        access_slverr,
  output logic [31:0] access_rdata,

  // status and events toward the register file
  output logic        status_ready,
  output logic [3:0]  status_init,
  output logic [3:0]  status_idle,
  output logic        status_dcmd_busy,
  output logic        apply_done,
  output logic [3:0]  core_events,

  // apply request of the register file
  input  logic        apply_pending,

  // load of the shadow copies of the settings
  output logic        shadow_enable,

  // channel status
  input  logic [3:0]  chan_idle,
  input  logic [3:0]  init_complete,

  // core-domain registers
  output logic        dcmd_write,
  output logic        mbist_write,
  output logic        log_pop_write,
  output logic        corr_clear,
  output logic        uncorr_clear,
  input  logic [31:0] dcmd_value,
  input  logic        dcmd_busy,
  input  logic        dcmd_done,
  input  logic [31:0] mbist_status,
  input  logic        mbist_done,
  input  logic [31:0] log_status,
  input  logic [31:0] log_info,
  input  logic [31:0] log_addr,
  input  logic [15:0] corr_count,
  input  logic [15:0] uncorr_count,
  input  logic        log_event,
  input  logic        lost_event
);

  import mcdp_pkg::*;

  // word addresses of the core registers, byte address bits [7:2]
  localparam logic [5:0] WORD_DCMD = 6'h08;
  localparam logic [5:0] WORD_MBIST_CTRL = 6'h0C;
  localparam logic [5:0] WORD_MBIST_STATUS = 6'h0D;
  localparam logic [5:0] WORD_ERRLOG_STATUS = 6'h10;
  localparam logic [5:0] WORD_ERRLOG_INFO = 6'h11;
  localparam logic [5:0] WORD_ERRLOG_ADDR = 6'h12;
  localparam logic [5:0] WORD_ERRLOG_POP = 6'h13;
  localparam logic [5:0] WORD_CORR_COUNT = 6'h14;
  localparam logic [5:0] WORD_UNCORR_COUNT = 6'h15;

  // phase marker
  // late_half is high in the core cycle that ends on a cfg_clk edge. The
  // compare corrects itself within two cycles of a reset release.
  // marker_age counts the first three edges after the release. When
  // cfg_clk rises on the second of them, late_half is wrong in the cycle
  // that ends on the third.
  logic       late_half;
  logic [2:0] marker_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_phase <= 1'b0;
      late_half <= 1'b0;
      marker_age <= 3'b000;
    end else begin
      core_phase <= !core_phase;
      late_half <= core_phase ^ core_phase_seen;
      marker_age <= {marker_age[1:0], 1'b1};
    end
  end

  // reload and release
  // The register file is about to clear in the cycle after cfg_warn_n
  // falls, so the reload waits out that cycle.
  logic reloading;
  logic reload_load;
  logic released;
  logic cfg_clearing;

  assign cfg_clearing = cfg_rst_n & !cfg_warn_n;
  assign reload_load = reloading & !cfg_clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reloading <= 1'b1;
    end else if (reload_load) begin
      reloading <= 1'b0;
    end
  end

  // released itself starts the quiet window, and the core's regions are
  // released by copies that take release_next on the same edge. keep holds
  // it apart from the copies, which synthesis would otherwise merge with it.
  assign release_next = released | reload_load;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= release_next;
    end
  end

  // quiet window
  logic [6:0] quiet_count;
  logic       quiet_counting;
  logic       quiet_clk;

  assign quiet_counting = released & !core_ready;

  // Gates in front of registers with a reset value open during reset, so that
  // the reset also reaches them in a simulation that starts from zeros.
  logic quiet_enable;

  assign quiet_enable = quiet_counting | !rst_n;

  mcdp_clock_gate u_quiet_gate (
    .clk(clk),
    .enable(quiet_enable),
    .test_enable(test_mode),
    .gated_clk(quiet_clk)
  );

  always_ff @(posedge quiet_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  // core_ready falls with the reset warning, so the AXI4 port takes nothing
  // in the last cycle before the core clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      if (!core_warn_n) begin
        core_ready <= 1'b0;
      end else if (quiet_counting && quiet_count == 7'(QUIET_CYCLES - 1)) begin
        core_ready <= 1'b1;
      end
    end
  end

  // apply
  // One load per request: apply_done blocks a second load until the
  // register file has seen it and dropped apply_pending.
  logic apply_load;
  logic shadow_load;

  assign apply_load = late_half & apply_pending & (&chan_idle) & cfg_warn_n & !apply_done & core_ready;
  assign shadow_load = reload_load | apply_load;
  assign shadow_enable = shadow_load | !rst_n;

  // register access
  // cfg_warn_n blocks an access whose request the register file launched in
  // its last cycle before reset.
  logic take;
  logic take_write;
  logic sel_dcmd;
  logic sel_mbist_ctrl;
  logic sel_mbist_status;
  logic sel_log_status;
  logic sel_log_info;
  logic sel_log_addr;
  logic sel_log_pop;
  logic sel_corr;
  logic sel_uncorr;
  logic mapped;
  logic slverr_now;

  assign take = late_half & access_req & cfg_warn_n & core_ready;
  assign take_write = take & access_write;

  assign sel_dcmd = access_addr == WORD_DCMD;
  assign sel_mbist_ctrl = access_addr == WORD_MBIST_CTRL;
  assign sel_mbist_status = access_addr == WORD_MBIST_STATUS;
  assign sel_log_status = access_addr == WORD_ERRLOG_STATUS;
  assign sel_log_info = access_addr == WORD_ERRLOG_INFO;
  assign sel_log_addr = access_addr == WORD_ERRLOG_ADDR;
  assign sel_log_pop = access_addr == WORD_ERRLOG_POP;
  assign sel_corr = access_addr == WORD_CORR_COUNT;
  assign sel_uncorr = access_addr == WORD_UNCORR_COUNT;
  assign mapped = sel_dcmd | sel_mbist_ctrl | sel_mbist_status | sel_log_status | sel_log_info | sel_log_addr | sel_log_pop | sel_corr | sel_uncorr;
  assign slverr_now = !mapped | (access_write & sel_dcmd & dcmd_busy);

  assign dcmd_write = take_write & sel_dcmd;
  assign mbist_write = take_write & sel_mbist_ctrl;
  assign log_pop_write = take_write & sel_log_pop;
  assign corr_clear = take_write & sel_corr;
  assign uncorr_clear = take_write & sel_uncorr;

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (sel_dcmd) begin
      read_value = dcmd_value;
    end
    if (sel_mbist_status) begin
      read_value = mbist_status;
    end
    if (sel_log_status) begin
      read_value = log_status;
    end
    if (sel_log_info) begin
      read_value = log_info;
    end
    if (sel_log_addr) begin
      read_value = log_addr;
    end
    if (sel_corr) begin
      read_value = {16'd0, corr_count};
    end
    if (sel_uncorr) begin
      read_value = {16'd0, uncorr_count};
    end
  end

  logic rdata_clk;
  logic rdata_enable;

  assign rdata_enable = take | !rst_n;

  mcdp_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_enable),
    .test_enable(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
      access_slverr <= 1'b0;
    end else begin
      access_rdata <= (access_write | slverr_now) ? 32'd0 : read_value;
      access_slverr <= slverr_now;
    end
  end

  // events
  // An event in the first half waits in event_last, so the late-half update
  // carries the events of both core cycles.
  logic [3:0] event_now;
  logic [3:0] event_last;

  assign event_now = {dcmd_done, mbist_done, lost_event, log_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_last <= '0;
    end else begin
      event_last <= event_now;
    end
  end

  // signals toward the register file
  // They change only at the end of a late half, so each value holds for two
  // core cycles and the register file samples it once. They wait for the
  // marker after a reset, because their paths to the register file are
  // timed as two core cycles.
  logic to_cfg_clk;
  logic to_cfg_enable;

  assign to_cfg_enable = (late_half & marker_age[2]) | !rst_n;

  mcdp_clock_gate u_to_cfg_gate (
    .clk(clk),
    .enable(to_cfg_enable),
    .test_enable(test_mode),
    .gated_clk(to_cfg_clk)
  );

  always_ff @(posedge to_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
      apply_done <= 1'b0;
      core_events <= '0;
      status_ready <= 1'b0;
      status_init <= '0;
      status_idle <= '0;
      status_dcmd_busy <= 1'b0;
    end else begin
      access_ack <= take;
      apply_done <= apply_load;
      core_events <= event_now | event_last;
      status_ready <= core_ready;
      status_init <= init_complete;
      status_idle <= chan_idle;
      status_dcmd_busy <= dcmd_busy;
    end
  end

  // Checks, from the first reset on, as in the read ordering. The registers
  // above reach the register file on a multicycle path of two core cycles,
  // so none of them may change on an edge that does not end a late half.
  // The late half is taken from cfg_clk itself, low in that core cycle, and
  // not from late_half, which is what the check is about.
  logic        checking = 1'b0;
  logic        cfg_low;
  logic        late_last;
  logic        reset_last;
  logic [15:0] to_cfg_now;
  logic [15:0] to_cfg_last;

  assign to_cfg_now = {access_ack, apply_done, core_events, status_ready, status_init, status_idle, status_dcmd_busy};

  always_ff @(negedge clk) begin
    cfg_low <= !cfg_clk;
  end

  always_ff @(posedge clk) begin
    to_cfg_last <= to_cfg_now;
    late_last <= cfg_low;
    reset_last <= !rst_n;
    if (!rst_n) begin
      checking <= 1'b1;
    end else if (checking && !reset_last) begin
      assert (late_last || (to_cfg_now == to_cfg_last));
    end
  end

endmodule
