#!/usr/bin/env bash
# Usage: scripts/cell_models.sh OUT_FILE [LIBERTY]   (default: the kit's slow cell Liberty)
set -euo pipefail

OUT=$1
LIBERTY=${2:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
LOG=${OUT%.*}.log
mkdir -p "$(dirname "$OUT")"

[ -f "$LIBERTY" ] || { echo "cell models: no Liberty file $LIBERTY"; exit 1; }

# MODELS FROM THE LIBERTY FUNCTIONS
yosys -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $OUT.new" > "$LOG" 2>&1 \
  || { tail -20 "$LOG"; echo "cell models failed, see $LOG"; exit 1; }

# CELLS LEFT OUT
# The clock gates have no function and are left out. The bench brings its own latch model of
# sg13g2_slgcp_1. A model of that cell here stops the script, because the simulator only warns
# about a second module of the same name and takes the first one it reads.
if grep -q '^module sg13g2_slgcp_1(' "$OUT.new"; then
  rm -f "$OUT.new"
  echo "cell models: sg13g2_slgcp_1 has a model from $LIBERTY, which would clash with the bench's"
  exit 1
fi
sed -n 's/^Ignoring cell \([^ ]*\) .*/left out: \1/p' "$LOG"

mv "$OUT.new" "$OUT"
echo "$(grep -c '^module ' "$OUT") cell models in $OUT"
