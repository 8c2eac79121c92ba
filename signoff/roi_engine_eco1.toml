# ECO 1 on the routed database of release 1.0. The frozen exceptions and the goals follow the
# patch, so the ECO stage writes them (make eco1) and a committed copy is included here.
include = ["signoff/roi_engine.limits.toml", "signoff/roi_engine_power.toml", "signoff/roi_engine_design.toml",
           "signoff/roi_engine_eco1_frozen.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/roi_engine.v"
def = "build/eco1/final/roi_engine.def"
gds = "build/eco1/final/roi_engine.gds"

# Over 10,000 cells a release leaves out the kit's extra rules, and whole runs
# do the same to stay within an hour.
[decks]
extra_rules = false

[frozen]
start = "build/final/roi_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
