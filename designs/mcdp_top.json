{
  "top": "mcdp_top",
  "files": [
    "rtl/mcdp_code_pkg.sv",
    "rtl/mcdp_pkg.sv",
    "rtl/mcdp_sram.sv",
    "rtl/mcdp_clock_gate.sv",
    "rtl/mcdp_reset_sync.sv",
    "rtl/mcdp_wconv.sv",
    "rtl/mcdp_rconv.sv",
    "rtl/mcdp_wq.sv",
    "rtl/mcdp_rb.sv",
    "rtl/mcdp_mbist.sv",
    "rtl/mcdp_merge.sv",
    "rtl/mcdp_cmdq.sv",
    "rtl/mcdp_chan_intake.sv",
    "rtl/mcdp_chan_decode.sv",
    "rtl/mcdp_chan_route.sv",
    "rtl/mcdp_chan_reads.sv",
    "rtl/mcdp_chan_errors.sv",
    "rtl/mcdp_dfi_bank.sv",
    "rtl/mcdp_dfi_refresh.sv",
    "rtl/mcdp_dfi_wdata.sv",
    "rtl/mcdp_dfi_return.sv",
    "rtl/mcdp_dfi.sv",
    "rtl/mcdp_chan.sv",
    "rtl/mcdp_regs.sv",
    "rtl/mcdp_bridge.sv",
    "rtl/mcdp_errlog.sv",
    "rtl/mcdp_ctrl_dcmd.sv",
    "rtl/mcdp_ctrl_mbist.sv",
    "rtl/mcdp_ctrl.sv",
    "rtl/mcdp_axi_burst.sv",
    "rtl/mcdp_axi_write.sv",
    "rtl/mcdp_axi_read.sv",
    "rtl/mcdp_top_skid.sv",
    "rtl/mcdp_top_req.sv",
    "rtl/mcdp_width_wr.sv",
    "rtl/mcdp_width_rd.sv",
    "rtl/mcdp_read_order.sv",
    "rtl/mcdp_bresp.sv",
    "rtl/mcdp_settings.sv",
    "rtl/mcdp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcdp_tb",
    "files": [
      "tb/mcdp_ddr_pkg.sv",
      "tb/mcdp_ref_pkg.sv",
      "tb/mcdp_tb_pkg.sv",
      "tb/mcdp_phy_model.sv",
      "tb/mcdp_axi_master.sv",
      "tb/mcdp_axi_lite_master.sv",
      "tb/mcdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=read_stream",
      "+test=merge",
      "+test=errors",
      "+test=ordering",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=mbist",
      "+test=registers",
      "+test=idle",
      "+test=one_channel"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mcdp_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "mcdp_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mcdp_top.mk",
    "sdc": [
      "constraints/mcdp_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
