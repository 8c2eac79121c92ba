#!/usr/bin/env bash
# Usage: [ROI_XCHECK_NETLIST=NETLIST[.gz]] scripts/reset_xcheck.sh [RUN_LIST]
#        (from the project root)
set -euo pipefail

NETLIST=${ROI_XCHECK_NETLIST:-}
CHECK=xcheck
OUT=${ROI_BUILD:-build}/checks/reset_xcheck
if [ -n "$NETLIST" ]; then
  CHECK=xcheck_netlist
  OUT=${ROI_BUILD:-build}/checks/reset_xcheck_netlist
fi
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RUN_LIST=${1:-}
mkdir -p "$OUT"

give_up() {
  echo "FAIL $CHECK/$1"
  echo "0 passed, 1 failed"
  exit 1
}

# The four-state simulator is reached through the hook that tools.mk exports. It takes a file
# list, the top module and plusargs, and exits non-zero on $error. With --netlist ahead of the
# list it runs a gate-level netlist.
[ -n "${ROI_SIM_FOUR_STATE:-}" ] || give_up "simulator: ROI_SIM_FOUR_STATE is not set"

# RUNS
# A long reset and a pulse of one cycle with the lanes idle, a pulse of one cycle cut into a
# frame of lane 0, and a lane reset after a pulse of one cycle (tb/reset_xcheck_tb.sv). Then
# two pulses of one cycle, each cut into a frame on every lane, with the lane clocks at two
# phases against core_clk: each lane's rising edge 0.1 core period after the core edge that
# releases the lane reset requests (phase 1.7) or 0.1 core period before it (phase 1.5), all
# lanes at one phase with out_ready high, and the lanes at alternate phases with out_ready low
# through both resets and after them.
if [ -n "$RUN_LIST" ]; then
  [ -f "$RUN_LIST" ] || give_up "runs: no file $RUN_LIST"
  mapfile -t RUNS < <(grep -v '^\s*$' "$RUN_LIST")
else
  RUNS=("+rst_cycles=20" "+rst_cycles=1" "+rst_cycles=1 +scenario=cut_frame"
        "+rst_cycles=1 +scenario=lane_reset"
        "+rst_cycles=1 +scenario=all_lanes +phase=1.7"
        "+rst_cycles=1 +scenario=all_lanes +phase=1.5"
        "+rst_cycles=1 +scenario=all_lanes +phase=1.7,1.5,1.7,1.5 +out_ready=low"
        "+rst_cycles=1 +scenario=all_lanes +phase=1.5,1.7,1.5,1.7 +out_ready=low")
fi

# SOURCES
# A routed netlist given in ROI_XCHECK_NETLIST takes the place of the RTL, with the kit's cell
# models. These hold the scan clock gate, so the model in tb/ is left out.
# A netlist ending in .gz is unpacked into the output folder first.
if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || give_up "sources: no netlist $NETLIST"
  if [ "${NETLIST%.gz}" != "$NETLIST" ]; then
    gzip -dc "$NETLIST" > "$OUT/netlist.v" || give_up "sources: $NETLIST not unpacked"
    NETLIST=$OUT/netlist.v
  fi
  DESIGN=("$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" "$NETLIST")
  MODE=(--netlist)
else
  RTL=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${ROI_DESIGN:-design.json}") \
    || give_up "sources: design.json not read"
  DESIGN=(tb/clock_gate_cell.sv $RTL)
  MODE=()
fi
{
  echo "+define+FUNCTIONAL"
  echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  for file in "${DESIGN[@]}"; do echo "$file"; done
  echo "tb/reset_xcheck_tb.sv"
} > "$OUT/files.f"

# SIMULATION
passed=0
failed=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=$OUT/$name.log
  code=0
  start=$(date +%s%N)
  timeout 900 $ROI_SIM_FOUR_STATE "${MODE[@]}" "$OUT/files.f" reset_xcheck_tb $run > "$log" 2>&1 || code=$?
  while read -r status item text; do
    echo "$status $CHECK/$name/$item $text"
    if [ "$status" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done < <(sed -n 's/^XCHECK \(pass\|FAIL\) /\1 /p' "$log")
  done_line=$(grep -m1 '^XCHECK DONE' "$log" || true)
  if [ -z "$done_line" ]; then
    echo "FAIL $CHECK/$name/run exit code $code without a result, see $log"
    failed=$((failed + 1))
  elif [ "$done_line" = "XCHECK DONE 0 failures" ] && [ "$code" -ne 0 ]; then
    echo "FAIL $CHECK/$name/run exit code $code, see $log"
    failed=$((failed + 1))
  fi
  echo "time $CHECK/$name $(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }') s"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
