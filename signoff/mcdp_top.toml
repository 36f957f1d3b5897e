include = "signoff/mcdp_top.limits.toml"
design = "designs/mcdp_top.json"

# The top holds about 50,000 cells of its own and four partitions, so
# every tool gets three times its usual time.
patience = 3

# where the flow builds; -D build=FOLDER points a run at another, and
# -D chan_signoff=FOLDER at the partition's whole sign-off run
[vars]
build = "build"
chan_signoff = "build/signoff/mcdp_chan"

[files]
synth = "$build/mcdp_top/1_synth.v"
odb = "$build/mcdp_top/6_final.odb"
gds = "$build/mcdp_top/6_final.gds"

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
