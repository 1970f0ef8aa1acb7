#!/usr/bin/env bash
# Scan shift simulation of a gate netlist: tests/scan/run_scan_shift.sh NETLIST [PLUSARG...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "$1")
shift
name=$(basename "$netlist" .v)
work=$root/build/scan/$name
mkdir -p "$work"
cd "$root"

# Cell models from the typical Liberty, and by hand the clock gates, tap and
# fill cells and the SRAM stub
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
models=$root/build/scan/cells.v
if [ ! -s "$models" ] || [ "$liberty" -nt "$models" ]; then
  tools/cell_models.sh "$liberty" "$models"
fi
cat > "$work/files.f" <<EOF
$models
$root/tests/scan/clock_gates.v
$root/tests/scan/physical_cells.v
$root/tests/scan/sram_stub.v
$netlist
$root/tests/scan/scan_shift_tb.sv
EOF

# No chain can be longer than the netlist's count of scan flops
scan_flops=$(grep -c '^[[:space:]]*sky130_fd_sc_hd__s\(e\)\?df' "$netlist" || true)
echo "netlist $netlist: $scan_flops scan flops"

start=$(date +%s)
status=0
tools/gate_sim.sh "$work/files.f" scan_shift_tb +max_length="$scan_flops" "$@" > "$work/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

sed -n '/^chain  length/,/^shifted/p' "$work/sim.log"
verdict=$(grep -o 'SCAN SHIFT \(PASS\|FAIL\).*' "$work/sim.log" | tail -1 || true)
if [ -z "$verdict" ]; then
  tail -30 "$work/sim.log"
  verdict="SCAN SHIFT FAIL: no verdict from the simulation (exit $status)"
fi
echo "$verdict ($seconds s, log $work/sim.log)"
case $verdict in
  "SCAN SHIFT PASS"*) [ $status = 0 ] ;;
  *) exit 1 ;;
esac
