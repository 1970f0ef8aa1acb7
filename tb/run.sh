#!/usr/bin/env bash
# Builds the top-level testbench once and runs the named runs (the sign-off's twelve by default)
#   tb/run.sh [RUN...]               two-state, Verilator
#   tb/run.sh --four-state [RUN...]  four-state, through the wrapper that tools/ gives for the team simulator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/bench
threads=${THREADS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
four_state=0
if [ "${1:-}" = --four-state ]; then
  four_state=1
  shift
fi
runs=(workload wide stop_restart reset_alone reset_min reset_stopped link_loss config asym overflow stop_all core_phase)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$work"

# Sources: the design's list, units that it does not list yet, the SRAM model, the model and the bench
sources() {
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/design.list"
  cat "$work/design.list"
  for unit in rtl/ctf_*.sv; do
    grep -qx "$unit" "$work/design.list" || echo "$unit"
  done
  echo tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
  echo model/ctf_model.sv
  echo tb/ctf_tb.sv
}

verdict() {
  grep -E '^BENCH (PASS|FAIL)' "$1" | tail -1 || true
}

# Four-state runs: X checks everywhere, and reset_min from three random starts
if [ $four_state = 1 ]; then
  simulator=${FOUR_STATE_SIM:-tools/four_state_sim.sh}
  {
    echo -DFUNCTIONAL
    echo -DUNIT_DELAY=#0
    echo +incdir+tb
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    sources
  } > "$work/four_state.f"
  status=0
  for run in "${runs[@]}"; do
    starts=(0)
    if [ "$run" = reset_min ]; then
      starts=(0 3 4 5)
    fi
    for start in "${starts[@]}"; do
      log=$work/four_state.$run.$start.log
      "$simulator" "$work/four_state.f" ctf_tb 1 "$start" +test="$run" +period_ns=9.98 > "$log" 2>&1 || true
      printf '%-14s start %-2s %s\n' "$run" "$start" "$(verdict "$log")"
      [ "$(verdict "$log")" = "BENCH PASS" ] || status=1
    done
  done
  exit $status
fi

# Two-state build, once
if [ "${SKIP_BUILD:-0}" != 1 ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -DFUNCTIONAL -DUNIT_DELAY=#0 -O1 --x-initial unique --x-assign unique \
    --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module ctf_tb -Itb \
    --Mdir "$work/obj" -o bench "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $(sources) > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; exit 1; }
fi

status=0
for run in "${runs[@]}"; do
  extra=()
  if [ "$run" = reset_min ]; then
    extra=(+verilator+rand+reset+2 +verilator+seed+7)
  fi
  start=$(date +%s.%N)
  "$work/obj/bench" +test="$run" "${extra[@]}" +period_ns=9.98 > "$work/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%-14s %-11s %6.1f s\n' "$run" "$(verdict "$work/$run.log")" "$seconds"
  [ "$(verdict "$work/$run.log")" = "BENCH PASS" ] || status=1
done
exit $status
