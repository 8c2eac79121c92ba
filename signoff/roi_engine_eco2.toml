# Release 2.3: KEEP_ALL as a metal-only ECO on release 2.2's routed database. The design is the
# patched copy that make builds in build/eco2/src, and the layout is the ECO stage's.
include = ["signoff/roi_engine_120.limits.toml", "signoff/roi_engine_power.toml", "signoff/roi_engine_design.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/roi_engine.v"
def = "build/eco2/final/roi_engine.def"
gds = "build/eco2/final/roi_engine.gds"

[decks]
extra_rules = false

# The keepall run of release 2.3. A bench takes twelve runs at most, and release 2.2's twelve
# stand, so it runs as a bench of its own from the patched copy.
[[extra_bench]]
top = "roi_engine_tb"
files = ["build/eco2/src/tb/roi_engine_tb.sv"]
plusargs = ["+test=keepall +cases=build/eco2/src/tests/cases"]

[frozen]
start = "build/final/roi_engine.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "metal-only fix: cells, fill, pins, outline and the supply straps of release 2.2 stay, and only Metal1 to Metal5 and their vias change"

# GOALS OF THE ECO
# The fix takes spares only, so no cell may be added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets whose pins the patch changes, counted from eco/keep_all.eco: 9 new nets, 2 logic ones,
# 6 nets of the layout that new cells read or that moved pins leave (the D net of bit 1, the
# two clock enables, the header kind, the old D nets of dec_over and of bit 60), 2 scan enables
# of the spare clock gates, 4 nets of the two chain splices (the Q and scan enable of the flop
# ahead of each new flop), and the 12 tie nets that the taken spares leave. A net beyond these
# would be one that the router moved to make room.
[[goal]]
figure = "nets_rerouted"
max = 35
