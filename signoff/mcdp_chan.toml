include = "signoff/mcdp_chan.limits.toml"
design = "designs/mcdp_chan.json"

[files]
synth = "build/mcdp_chan/1_synth.v"
odb = "build/mcdp_chan/6_final.odb"
gds = "build/mcdp_chan/6_final.gds"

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

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
