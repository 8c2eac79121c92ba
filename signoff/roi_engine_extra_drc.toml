include = ["signoff/roi_engine_compact.limits.toml", "signoff/roi_engine_power.toml"]
name = "roi_engine_compact"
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

# The kit's extra rules, which whole runs and releases of this size leave out; run with
# --only drc (make drc-extra)
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/roi_engine_func.sdc"]
