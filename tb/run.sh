#!/usr/bin/env bash
# Builds the top-level bench once and runs the named runs (all twelve by default)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/bench
threads=${THREADS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
runs=(workload wide stop_restart reset_alone reset_min reset_stopped link_loss config asym overflow stop_all core_phase)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

sources() {
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
  echo model/ctf_model.sv
  echo tb/ctf_tb.sv
}

# Verilator, two-state, built once
mkdir -p "$work"
if [ "${SKIP_BUILD:-0}" != 1 ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -DFUNCTIONAL -DUNIT_DELAY=#0 -O1 --x-initial unique --x-assign unique \
    --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module ctf_tb -Itb -y rtl --Mdir "$work/obj" -o bench \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $(sources) > "$work/build.log" 2>&1 \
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
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/$run.log" | tail -1 || true)
  printf '%-14s %-11s %6.1f s\n' "$run" "${verdict:-no verdict}" "$seconds"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
