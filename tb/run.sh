#!/usr/bin/env bash
# Usage: tb/run.sh [RUN ...]   (from the project root; no argument plays the runs of design.json
# and every other case set of tests/cases and tests/extra; RUN is a case set of tests/cases, or several separated
# by commas, and DIR/NAME plays case sets of another folder, as tests/extra/queuedcrc does; a run
# of another folder is named NAME@FOLDER, as queuedcrc@extra)
# BENCH_ARGS=+gate_share adds each clock gate's enabled and total cycles to the run's log.
set -euo pipefail

OUT=build/bench
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$OUT/logs"

# SOURCES
if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

# The clock gate cell needs a behavioural model outside sign-off.
if [ -z "${CELL_MODELS:-}" ]; then
  CELL_MODELS=$OUT/cells.sv
  cat > "$CELL_MODELS" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;

  // ENABLE SHARE
  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  always @(posedge CLK) begin
    cycles = cycles + 1;
    if (enable_latch) enabled = enabled + 1;
  end
  final if ($test$plusargs("gate_share")) $display("- gate %m %0d %0d", enabled, cycles);
endmodule
EOF
fi

{
  echo "+define+FUNCTIONAL"
  echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  for file in $CELL_MODELS $RTL_FILES; do echo "$file"; done
  echo "tb/roi_engine_tb.sv"
} > "$OUT/files.f"

# BUILD
verilator --binary --timing --timescale 1ns/1ps --top-module roi_engine_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique -O1 --build-jobs 4 \
  -y rtl --Mdir "$OUT/obj" -o bench -f "$OUT/files.f" > "$OUT/logs/build.log" 2>&1 \
  || { grep -m5 '%Error' "$OUT/logs/build.log"; echo "bench build failed, see $OUT/logs/build.log"; exit 1; }

# RUNS
# With no argument: the runs of design.json, as sign-off plays them (an entry is +test= with one
# case set or several separated by commas, and optionally +cases=DIR), then every case set of
# tests/cases that none of them plays, alone, and every case set of tests/extra that no entry
# plays, alone (an entry with +cases=tests/extra plays each case set that its +test names).
# Each run is a line: its name, then its plusargs.
runs=$(python3 - "$@" <<'PY'
import json, os, sys
runs = []
if len(sys.argv) > 1:
    for run in sys.argv[1:]:
        folder, name = os.path.split(run)
        if folder:
            runs.append((f"{name}@{os.path.basename(folder)}", [f"+test={name}", f"+cases={folder}"]))
        else:
            runs.append((run, [f"+test={run}"]))
else:
    played = set()
    played_extra = set()
    for entry in json.load(open("design.json"))["bench"]["plusargs"]:
        words = entry.split()
        tests = [w[len("+test="):] for w in words if w.startswith("+test=")]
        folders = [w[len("+cases="):] for w in words if w.startswith("+cases=")]
        if len(tests) != 1 or len(folders) > 1 or len(tests) + len(folders) != len(words):
            raise SystemExit(f"tb/run.sh plays runs of one +test and at most one +cases argument, not {entry!r}")
        folder = folders[0] if folders else "tests/cases"
        if folder == "tests/cases":
            played.update(tests[0].split(","))
            runs.append((tests[0], words))
        else:
            if folder == "tests/extra":
                played_extra.update(tests[0].split(","))
            runs.append((f"{tests[0]}@{os.path.basename(folder)}", words))
    sets = sorted(f[:-len("_control.hex")] for f in os.listdir("tests/cases") if f.endswith("_control.hex"))
    runs += [(name, [f"+test={name}"]) for name in sets if name not in played]
    extra = sorted(f[:-len("_control.hex")] for f in os.listdir("tests/extra") if f.endswith("_control.hex"))
    runs += [(f"{name}@extra", [f"+test={name}", "+cases=tests/extra"]) for name in extra
             if name not in played_extra]
for name, words in runs:
    print(name, *words)
PY
)

failed=0
while read -r run arguments; do
  log=$OUT/logs/$run.log
  start=$(date +%s.%N)
  "$OUT/obj/bench" +verilator+seed+1 $arguments "+period_ns=$PERIOD_NS" ${BENCH_ARGS:-} > "$log" 2>&1 < /dev/null || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator reports after $finish, so the verdict is the last line before that.
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-19s %-4s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -m1 'BENCH FAIL\|FIGURE' "$log" || true)"
done <<< "$runs"
exit $((failed > 0))
