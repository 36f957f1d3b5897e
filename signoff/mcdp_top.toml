include = "signoff/mcdp_top.limits.toml"
design = "designs/mcdp_top.json"

# The top holds about 50,000 cells of its own and four partitions, so
# every tool gets three times its usual time.
patience = 3

# cfg_clk and clk come from one source, and cfg_clk rises with every other
# clk edge, so the register bridge's paths are timed as synchronous ones
related_clocks = [["cfg_clk", "clk"]]

# where the flow builds; -D build=FOLDER points a run at another, and
# -D chan_signoff=FOLDER at the partition's whole sign-off run
[vars]
build = "build"
chan_signoff = "build/signoff/mcdp_chan"

[files]
synth = "$build/mcdp_top/1_synth.v"
odb = "$build/mcdp_top/6_final.odb"
gds = "$build/mcdp_top/6_final.gds"

# power and IR drop at full load: the measuring window of the workload run's
# long phases at line rate
[power]
workload = "test=workload"
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/mcdp_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/mcdp_top.sdc"]
vars = { MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/mcdp_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "mcdp_chan"
lef = "$build/mcdp_chan/mcdp_chan.lef"
gds = "$build/mcdp_chan/6_final.gds"
lib = { slow = "$build/mcdp_chan/mcdp_chan_slow.lib", typical = "$build/mcdp_chan/mcdp_chan_typ.lib", fast = "$build/mcdp_chan/mcdp_chan_fast.lib" }
report = "$chan_signoff/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Responses are OKAY or SLVERR only, so their bit 0 is always zero.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axil_bresp[0]", "axil_rresp[0]"]
reason = "AXI4 and AXI4-Lite responses are OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the last beat of a write burst is counted from AWLEN"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "no register has a writable bit above bit 28"

# Full load at line rate, long phases of 64 beats a channel and direction
# with one write in four partial: 97.3% data-bus occupancy on each channel
# and 865 W and R beats per 1,000 cycles, as the plan derives from the DRAM
# timings, with 2% allowed for the ends of the phases
[[goal]]
figure = "bench_full_load_occupancy_pct"
min = 95.4

[[goal]]
figure = "bench_full_load_beats_per_kcycle"
min = 848

# the same traffic on channel 0 alone: 97.3% and 216 beats
[[goal]]
figure = "bench_one_channel_occupancy_pct"
min = 95.4

[[goal]]
figure = "bench_one_channel_beats_per_kcycle"
min = 212
