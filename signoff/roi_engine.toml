include = "signoff/roi_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/roi_engine.v"
def = "build/final/roi_engine.def"
gds = "build/final/roi_engine.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/roi_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roi_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
