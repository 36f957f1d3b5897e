include = "signoff/mcdp_top.limits.toml"
name = "mcdp_top_eco"
design = "$src/designs/mcdp_top_eco.json"

# The top holds about 50,000 cells of its own and four partitions, so
# every tool gets three times its usual time.
patience = 3

# cfg_clk and clk come from one source, and cfg_clk rises with every other
# clk edge, so the register bridge's paths are timed as synchronous ones
related_clocks = [["cfg_clk", "clk"]]

# -D build=FOLDER points a run at the ECO's build, -D src=FOLDER at its
# patched sources, -D start=FOLDER at the released build that the ECO
# starts from, and -D chan_signoff=FOLDER at that release's partition run
[vars]
build = "build"
src = "build/mcdp_top_eco/src"
start = "build"
chan_signoff = "build/signoff/mcdp_chan"

# equiv compares the final netlist with the patched RTL's synthesis
[files]
synth = "$build/mcdp_top_eco/1_synth.v"
odb = "$build/mcdp_top_eco/6_final.odb"
gds = "$build/mcdp_top_eco/6_final.gds"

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

# the released partition, which the ECO leaves as it is
[[macro]]
name = "mcdp_chan"
lef = "$start/mcdp_chan/mcdp_chan.lef"
gds = "$start/mcdp_chan/6_final.gds"
lib = { slow = "$start/mcdp_chan/mcdp_chan_slow.lib", typical = "$start/mcdp_chan/mcdp_chan_typ.lib", fast = "$start/mcdp_chan/mcdp_chan_fast.lib" }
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

# The ECO adds apply_request_last, a scan flop on apply_pending's clock leaf
# that follows it in the cfg_clk scan chain, and the gates of the new next
# state. Everything else of the released top stays where it was.
[frozen]
start = "$start/mcdp_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ctrl.u_regs.apply_request_last$_DFF_PN0_", "_29399_", "_29400_", "_29401_", "hold26482", "hold26483"]
reason = """apply_request_last is a new sink of apply_pending's clock leaf. \
The inverter _29399_, the nand3 _29400_ and the o21ai _29401_ made \
apply_pending's old next state, and the delay cells hold26482 and hold26483 \
held that path's hold; once the new next state is in place they drive \
nothing, so the ECO removes them, and the new path takes delay cells of \
its own. The names are those of the released top that release 1.2 built \
(build/mcdp_top_eco/reports/eco_function.txt lists them for a build)."""

# Bounds from the patch's synthesis and the ECO stage (make eco-compare and
# reports/eco_function.txt): 1 register and 6 gates that the compare lists,
# and 2 delay cells that the new path's hold takes, against the 2 of the old
# one; no released cell moves; and the nets on the pins of the added and the
# removed cells (21 and 5), which are all that the patch connects or frees.
# Nets that the router moves aside to reach the new pins are not among them.
[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

# The top's full-load goals hold for the ECO's top as for the released one:
# full load at line rate, long phases of 64 beats a channel and direction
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
