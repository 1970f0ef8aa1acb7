#!/usr/bin/env bash
# Failing case of the scan shift simulation: a copy of a stitched netlist in
# which one flop of one chain shifts its own output instead of its neighbour's
#   tests/cases/scan_broken_link.sh NETLIST [CHAIN [POSITION]]
# Passes when the simulation fails on that chain.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
chain=${2:-5}
position=${3:-700}
work=$root/build/scan/cases
mkdir -p "$work"
copy=$work/broken_link.v

python3 "$root/tests/scan/chains.py" "$netlist" --break "$chain:$position" --output "$copy" || exit 1
"$root/tests/scan/run_scan_shift.sh" "$copy" > "$work/broken_link.log" 2>&1
status=$?
grep -E "^ +$chain  |SCAN SHIFT" "$work/broken_link.log"
if [ $status = 0 ]; then
  echo "broken link in chain $chain: passed, but must fail"
  exit 1
fi
if ! grep -qE "^ +$chain  .* (before any marker|no marker|first mismatch)" "$work/broken_link.log"; then
  echo "broken link in chain $chain: failed, but not on that chain"
  exit 1
fi
echo "broken link in chain $chain: failed as it must"
