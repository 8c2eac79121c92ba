#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh NETLIST CHAIN_LIST   (from the project root)
set -euo pipefail

NETLIST=${1:-build/final/roi_engine.v}
CHAIN_LIST=${2:-build/place/scan_chains.txt}
OUT=${ROI_BUILD:-build}/checks/scan_shift
THREADS=${ROI_THREADS:-2}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
BITS=256
mkdir -p "$OUT"

give_up() {
  echo "FAIL scan/$1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -f "$NETLIST" ] || give_up "netlist: no file $NETLIST"
[ -f "$CHAIN_LIST" ] || give_up "chains: no file $CHAIN_LIST"

# CHAIN DELAYS
# Half periods are counted from the rising edge after which scan_in changes. Each flop takes
# the next edge of its own kind after the flop before it, and scan_out is read at the end of
# the period of the last capture, so a chain that starts on falling-edge flops is one period
# shorter than its length.
awk '
  /^#/ { next }
  NF != 5 || $2 != count[$1] + 0 || ($5 != "rise" && $5 != "fall") { print "bad line " NR ": " $0; bad = 1; exit }
  {
    count[$1]++
    if (!($1 in time)) time[$1] = 0
    edge = ($5 == "rise") ? 0 : 1
    time[$1] = time[$1] + 1
    if (time[$1] % 2 != edge) time[$1]++
  }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in count)) { print "chain " chain " missing"; exit 1 }
      printf "%d %d %d\n", chain, count[chain], int(time[chain] / 2)
    }
  }' "$CHAIN_LIST" > "$OUT/chains.txt" || give_up "chains: $(tail -1 "$OUT/chains.txt")"

LAGS=$(awk '{ printf "+lag%d=%d ", $1, $3 }' "$OUT/chains.txt")

# CELL MODELS
# Cells come from their Liberty functions. The clock gate has none and takes the model in tb/.
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $OUT/cells.v" \
  > "$OUT/cells.log" 2>&1 || give_up "models: see $OUT/cells.log"

# BUILD
{
  echo "+define+FUNCTIONAL"
  echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$OUT/cells.v"
  echo "$NETLIST"
  echo "tb/clock_gate_cell.sv"
  echo "tb/scan_shift_tb.sv"
} > "$OUT/files.f"

timeout 3600 verilator --binary --timing --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
  -O1 --build-jobs "$THREADS" --Mdir "$OUT/obj" -o bench -f "$OUT/files.f" > "$OUT/build.log" 2>&1 \
  || give_up "build: see $OUT/build.log"

# RUN
timeout 1800 "$OUT/obj/bench" +verilator+rand+reset+2 +verilator+seed+1 +bits=$BITS $LAGS > "$OUT/run.log" 2>&1 \
  || give_up "run: exit code $?, see $OUT/run.log"

passed=0
failed=0
while read -r chain length lag; do
  line=$(grep -E "^SCAN (pass|FAIL) chain $chain:" "$OUT/run.log" || true)
  if [[ $line == "SCAN pass "* ]]; then
    echo "pass scan/chain$chain $length flops, pattern out after $lag cycles"
    passed=$((passed + 1))
  else
    echo "FAIL scan/chain$chain $length flops, ${line:-no result}"
    failed=$((failed + 1))
  fi
done < "$OUT/chains.txt"
if ! grep -q "^SCAN DONE" "$OUT/run.log" || grep -q "^SCAN FAIL [^c]" "$OUT/run.log"; then
  echo "FAIL scan/run $(grep -m1 '^SCAN FAIL [^c]' "$OUT/run.log" || echo 'the bench did not finish')"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
