#!/usr/bin/env bash
# Gate netlist simulation in four states, from unknown flop contents
#   tools/gate_sim.sh FILELIST TOP [PLUSARG...]
# THREADS caps the simulator's threads (3).
set -euo pipefail
list=$1
top=$2
shift 2
threads=${THREADS:-3}
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" "$@"
