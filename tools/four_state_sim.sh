#!/usr/bin/env bash
# Four-state run of a testbench in poppy
#   tools/four_state_sim.sh LIST TOP SEED START [+PLUSARG...]
# START 0 leaves every register at X, and any other value seeds a random two-state start of ctf.
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 LIST TOP SEED START [+PLUSARG...]" >&2
  exit 2
fi
list=$1
top=$2
seed=$3
start=$4
shift 4

options=(-f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps)
if [ "$start" != 0 ]; then
  options+=(--two-state="random:$start" --two-state-module ctf)
fi

exec poppy sim "${options[@]}" "$@"
