#!/usr/bin/env bash
# Usage: tools/sim_four_state.sh FILE_LIST TOP [PLUSARG ...]
set -euo pipefail
list=$1
top=$2
shift 2
exec "${SIMULATOR:-poppy}" sim -f "$list" --top "$top" --seed 1 --threads "${ROI_THREADS:-2}" "$@"
