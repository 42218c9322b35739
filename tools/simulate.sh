#!/bin/bash
# Simulator hook for the project's own checks: simulate.sh TOP LOG FILE...
# The exit status is the simulator's; the checks read their verdict from the log.
set -euo pipefail

top=$1
log=$2
shift 2

# Cell models run untimed, so their specify blocks and timing checks are off.
poppy sim --threads 2 --build-threads 2 -nospecify --top "$top" "$@" > "$log" 2>&1
