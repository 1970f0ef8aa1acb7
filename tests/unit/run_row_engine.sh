#!/usr/bin/env bash
# Unit test of the row engine and the bank
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/row_engine"
seeds=${SEEDS:-"1 2 3"}
rows=${ROWS:-"0 5"}
mkdir -p "$out"
cd "$root"

engine=(rtl/ctf_pkg.sv rtl/ctf_row_history.sv rtl/ctf_row_peak.sv rtl/ctf_row_moments.sv
        rtl/ctf_divider.sv rtl/ctf_row_engine.sv)
bank=(rtl/ctf_pkg.sv rtl/ctf_sram.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv rtl/ctf_bank.sv)

# Lint, waiving the slots and bin bits that the engine and the bank leave unused
lint() {
  verilator --lint-only -Wall -Wno-fatal "$@" 2>&1 \
    | grep '^%Warning' \
    | grep -v -e 'UNUSEDPARAM: rtl/ctf_pkg.sv' -e ': tb/sky130_sram' \
              -e "not used: 'ev_samples'\[79:20\]" -e "not used: '[a-z_]*cnt_bin'.*\[7:6\]" || true
}
warnings=$( { lint "${engine[@]}" --top-module ctf_row_engine; lint "${bank[@]}" --top-module ctf_bank; } )
if [ -n "$warnings" ]; then
  echo "$warnings"
  echo "lint: FAIL"
  exit 1
fi

status=0
for row in $rows; do
  build="$out/row$row"
  verilator --binary --timing --timescale 1ns/1ps -j 4 --x-assign unique --x-initial unique \
    -GROW="$row" --top-module ctf_row_engine_tb --Mdir "$build" -o sim \
    rtl/ctf_pkg.sv rtl/ctf_row_history.sv rtl/ctf_row_peak.sv rtl/ctf_row_moments.sv \
    rtl/ctf_divider.sv rtl/ctf_row_engine.sv rtl/ctf_sram.sv rtl/ctf_bank.sv \
    tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tests/unit/ctf_row_engine_tb.sv >"$build.build.log" 2>&1 \
    || { cat "$build.build.log"; exit 1; }
  for seed in $seeds; do
    log="$out/row${row}_seed$seed.log"
    "$build/sim" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 >"$log" 2>&1 || true
    if grep -q '^PASS' "$log"; then
      echo "row $row seed $seed: PASS"
    else
      echo "row $row seed $seed: FAIL (see $log)"
      tail -n 30 "$log"
      status=1
    fi
  done
done
exit $status
