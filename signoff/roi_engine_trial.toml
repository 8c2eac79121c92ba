# Trial of the metal-only ECO stage, never released: the patched RTL, its synthesis, and the
# layout that the stage made from the start database's spares.
include = ["signoff/roi_engine_compact.limits.toml", "signoff/roi_engine_power.toml", "signoff/roi_engine_design.toml"]
design = "build/trial/src/design.json"

[files]
synth = "build/trial/synth/roi_engine.v"
def = "build/trial/final/roi_engine.def"
gds = "build/trial/final/roi_engine.gds"

[decks]
extra_rules = false

[frozen]
start = "build/trial/start/roi_engine.def"
keep = ["base_layers", "pins", "outline"]
