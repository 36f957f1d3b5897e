#!/usr/bin/env python3
"""Write designs/mcdp_top.json and designs/mcdp_chan.json from the RTL lists below.

Generated files: edit this script and run `make designs`.
"""
import json

PACKAGES = ["rtl/mcdp_code_pkg.sv", "rtl/mcdp_pkg.sv"]
WRAPPERS = ["rtl/mcdp_sram.sv", "rtl/mcdp_clock_gate.sv", "rtl/mcdp_reset_sync.sv"]
CHAN = [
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
]
TOP = [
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
    "rtl/mcdp_top.sv",
]
BENCH = [
    "tb/mcdp_ddr_pkg.sv",
    "tb/mcdp_ref_pkg.sv",
    "tb/mcdp_tb_pkg.sv",
    "tb/mcdp_phy_model.sv",
    "tb/mcdp_axi_master.sv",
    "tb/mcdp_axi_lite_master.sv",
    "tb/mcdp_tb.sv",
]
RUNS = [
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
    "+test=one_channel",
]
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]
LINEAGE = {"kind": "own", "documents": []}


def write(path, design):
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    top_files = PACKAGES + WRAPPERS + CHAN + TOP
    write("designs/mcdp_top.json", {
        "top": "mcdp_top",
        "files": top_files,
        "inc": [],
        "clocks": [
            {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
            {"port": "cfg_clk", "period_ns": 15.0, "target_ns": 15.0},
        ],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": False}],
        "bench": {"top": "mcdp_tb", "files": BENCH, "inc": [], "data": [], "seconds": 40,
                  "timescale": "1ns/1ps", "plusargs": RUNS},
        "spec": "doc/interface.rst",
        "model": "tb/mcdp_ref_pkg.sv",
        "macros": MACROS + ["mcdp_chan"],
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/mcdp_top.mk", "sdc": ["constraints/mcdp_top.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": LINEAGE,
    })
    chan_files = PACKAGES + WRAPPERS + CHAN
    rest = [f for f in top_files if f not in chan_files]
    write("designs/mcdp_chan.json", {
        "top": "mcdp_chan",
        "files": chan_files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": {"top": "mcdp_tb", "files": rest + BENCH, "inc": [], "data": [], "seconds": 40,
                  "timescale": "1ns/1ps", "instance": "dut.u_chan0", "plusargs": RUNS},
        "spec": "doc/interface.rst",
        "model": "tb/mcdp_ref_pkg.sv",
        "macros": MACROS,
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/mcdp_chan.mk", "sdc": ["constraints/mcdp_chan.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": LINEAGE,
    })


if __name__ == "__main__":
    main()
