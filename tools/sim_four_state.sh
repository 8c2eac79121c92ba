#!/usr/bin/env bash
# Usage: tools/sim_four_state.sh [--netlist] FILE_LIST TOP [PLUSARG ...]
set -euo pipefail

# A gate-level netlist runs without the specify blocks of the kit's cell models, whose delays
# and timing limits are all zero.
options=()
if [ "${1:-}" = --netlist ]; then
  options=(-nospecify)
  shift
fi

list=$1
top=$2
shift 2
exec "${SIMULATOR:-poppy}" sim -f "$list" --top "$top" --seed 1 --threads "${ROI_THREADS:-2}" "${options[@]}" "$@"
