#!/bin/bash
# Simulator hook for the project's own checks: simulate.sh TOP LOG FILE... [+PLUSARG...]
# The exit status is the simulator's; the checks read their verdict from the log.
# SIM_THREADS sets the simulator's threads (2 unless given), so that runs in parallel can take one core each.
set -euo pipefail

top=$1
log=$2
shift 2
threads=${SIM_THREADS:-2}

# Cell models run untimed, so their specify blocks and timing checks are off.
poppy sim --threads "$threads" --build-threads "$threads" -nospecify --top "$top" "$@" > "$log" 2>&1
