#!/usr/bin/env bash
# Ingest, FIFO and feed unit tests: lint, then both benches over a few seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/feed"
seeds=${SEEDS:-"1 2 3 4 5"}
mkdir -p "$out"
cd "$root"

common=(rtl/ctf_pkg.sv rtl/ctf_sync.sv rtl/ctf_sync_bus.sv rtl/ctf_reset_sync.sv)
units=(rtl/ctf_ingest.sv rtl/ctf_afifo.sv rtl/ctf_link_watch.sv rtl/ctf_feed.sv)

# Lint; a group register holds 10 bits of the 32 that a write carries
lint() {
  verilator --lint-only -Wall -Wno-fatal "$@" 2>&1 \
    | grep '^%Warning' \
    | grep -v -e 'UNUSEDPARAM: rtl/ctf_pkg.sv' -e "not used: 'req_wdata'\[31:10\]" || true
}
warnings=$( {
  lint "${common[@]}" rtl/ctf_ingest.sv --top-module ctf_ingest
  lint "${common[@]}" rtl/ctf_afifo.sv --top-module ctf_afifo
  lint "${common[@]}" rtl/ctf_link_watch.sv rtl/ctf_feed.sv --top-module ctf_feed
} )
if [ -n "$warnings" ]; then
  echo "$warnings"
  echo "lint: FAIL"
  exit 1
fi

build() {
  local bench=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module "${bench}_tb" \
    --Mdir "$out/$bench" -o sim "$@" "tests/unit/${bench}_tb.sv" >"$out/$bench.build.log" 2>&1 \
    || { cat "$out/$bench.build.log"; exit 1; }
}
build ctf_ingest "${common[@]}" rtl/ctf_ingest.sv
build ctf_feed "${common[@]}" "${units[@]}"

passed=0
failed=0
for bench in ctf_ingest ctf_feed; do
  for seed in $seeds; do
    log="$out/${bench}_seed$seed.log"
    "$out/$bench/sim" +seed="$seed" >"$log" 2>&1 || true
    if grep -q '^PASS' "$log"; then
      echo "$bench seed $seed: PASS"
      passed=$((passed + 1))
    else
      echo "$bench seed $seed: FAIL (see $log)"
      tail -n 30 "$log"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
