include = ["signoff/roi_engine_compact.limits.toml", "signoff/roi_engine_power.toml", "signoff/roi_engine_design.toml"]
design = "design.json"

[files]
synth = "build/synth/roi_engine.v"
def = "build/final/roi_engine.def"
gds = "build/final/roi_engine.gds"

# Over 10,000 cells a release leaves out the kit's extra rules, and whole runs
# do the same to stay within an hour.
[decks]
extra_rules = false
