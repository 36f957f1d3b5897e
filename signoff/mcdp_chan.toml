include = "signoff/mcdp_chan.limits.toml"
design = "designs/mcdp_chan.json"

# where the flow builds; -D build=FOLDER points a run at another
[vars]
build = "build"

[files]
synth = "$build/mcdp_chan/1_synth.v"
odb = "$build/mcdp_chan/6_final.odb"
gds = "$build/mcdp_chan/6_final.gds"

# power and IR drop at full load: the measuring window of the workload run's
# long phases at line rate
[power]
workload = "test=workload"
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/mcdp_chan.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/mcdp_chan.sdc"]
vars = { MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/mcdp_chan.sdc"]
vars = { MODE = "shift" }

# port budgets, derived from the top's in doc/budgets.rst
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["dfi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["dfi_*"]
modes = ["shift"]
input_ns = [0.0, 12.6]
output_ns = [0.0, 12.6]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.55]
output_ns = [0.0, 2.55]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 12.3]
output_ns = [0.0, 12.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n", "req_*", "wd_*", "rd_*", "wrsp_*", "err_*", "cfg_*", "dcmd_*", "bist_*", "idle"]
input_ns = [0.0, 2.55]
output_ns = [0.0, 2.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["dcmd_bank"]
reason = "MRS goes to bank 0 and EMRS to bank 1 by the command kind, so the formatter never reads the bank of a software command"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
