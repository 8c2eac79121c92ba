#!/usr/bin/env bash
# Trial of the metal-only ECO stage on a routed database: patched RTL copy, its synthesis, the
# gate-level patch on the spares, and sign-off against the start and the patched RTL. Since
# release 3.0 the patch takes a spare flop whose clock gate takes its logic one from the
# cluster's tie-high cell, which sign-off must count as no added cell. Since release 4.0 the spare
# report checks the spare bound on the patched layout too.
set -euo pipefail
cd "$(dirname "$0")/../.."

trial=build/trial
here=tests/eco_trial
start=${ECO_START:-build/final/roi_engine.odb}
threads=${THREADS:-4}

# PATCHED SOURCES
rm -rf $trial/src
mkdir -p $trial/src
cp -r rtl design.json $trial/src/
patch -d $trial/src -p1 --batch --no-backup-if-mismatch < $here/rtl.patch
python3 - $trial/src/design.json <<'PY'
import json
import sys

path = sys.argv[1]
design = json.load(open(path))
prefix = path.rsplit("/", 1)[0]
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
json.dump(design, open(path, "w"), indent=2)
PY

# SYNTHESIS
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $trial/src/design.json)
make --no-print-directory synth BUILD=$trial RTL="$rtl" THREADS=$threads

# START DATABASE
# Sign-off compares the result with the start's DEF, so both are kept beside the trial.
mkdir -p $trial/start
cp "$start" $trial/start/roi_engine.odb
cp "${start%.odb}.def" $trial/start/roi_engine.def

# METAL-ONLY ECO
make --no-print-directory spare-eco ECO_START=$trial/start/roi_engine.odb ECO_PATCH=$here/gates.patch \
  ECO_OUT=$trial/final THREADS=$threads

# SPARES AFTER THE FIX
# The spare bound must still hold once the fix has taken its spares: a free spare of each kind
# within it of every cell, and a free spare flop on its own clock of every register. The fix's
# flop takes both flops of its cluster, so the register next to it needs a second cluster.
status=0
python3 scripts/spare_report.py --def $trial/final/roi_engine.def --report $trial/final/spares.rpt || status=1

# SIGN-OFF
signoff run signoff/roi_engine_trial.toml -j $threads --only frozen,equiv,rtl,structure,timing,routing,drc,lvs \
  --out build/signoff_trial || status=1
exit $status
