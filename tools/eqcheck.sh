#!/usr/bin/env bash
# Equivalence of a gate netlist of ctf with the RTL
#   tools/eqcheck.sh NETLIST OUTDIR
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
# The checker refuses paths through symbolic links, so the folder is resolved
mkdir -p "$2"
work=$(realpath "$2")
threads=${THREADS:-3}
budget=${BUDGET_S:-3600}
stages=${STAGES:-$root/build/flow/results/1_synth_stages}
rtl_root=$(realpath "${RTL_ROOT:-$root}")
top=${TOP:-ctf}
clocks=${CLOCKS:-clk_core clk_fe0 clk_fe1 clk_mrg clk_scan}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Inputs one folder below the working folder
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$cells" "$work/in/cells.lib"
cp "$sram" "$work/in/sram.lib"
hints="'in/stages'"
if [ "$stages" = none ]; then
  hints=""
else
  cp -r "$(realpath "$stages")" "$work/in/stages"
fi

# Scan ports: once the chains are stitched, scan_out carries the chains,
# which the RTL ties low. It is taken off both sides and scan_en is held low.
scan=0
if grep -q 'sky130_fd_sc_hd__s\(e\)\?df' "$netlist"; then
  scan=1
fi
python3 - "$netlist" "$work/in/netlist.v" "$scan" <<'PY'
import re, sys
source, target, scan = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
text = open(source).read()
if scan:
    head, _, body = text.partition(");")
    head = re.sub(r",\s*scan_out\b", "", head)
    body = re.sub(r"^(\s*)output(\s+\[31:0\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
    text = head + ");" + body
open(target, "w").write(text)
PY

mapfile -t sources < <(cd "$rtl_root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
remove=()
if [ $scan = 1 ]; then
  remove=(--remove-port scan_out)
fi
(cd "$rtl_root" && gatesyn ref --top $top --lib "$work/in/cells.lib" --lib "$work/in/sram.lib" \
  --findings "$work/ref_findings.txt" "${remove[@]}" -o "$work/in/ref.v" "${sources[@]}") \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# An x of the RTL (an index past the end, a default of x) is any value to
# the netlist, as it is to synthesis, so it may be matched by any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref_findings.txt"; then
  golden_x=dont_care
fi

constants=""
if [ $scan = 1 ]; then
  constants="constants: {scan_en: 0}"
fi
sed -e "s/@TOP@/$top/g" -e "s/@THREADS@/$threads/" -e "s/@BUDGET@/$budget/" \
  -e "s|@LIBERTY@|'in/cells.lib', 'in/sram.lib'|" -e "s/@CONSTANTS@/$constants/" -e "s/@CLOCKS@/${clocks// /, }/" \
  -e "s|@HINTS@|$hints|" -e "s/@GOLDEN_X@/$golden_x/" \
  "$root/tools/eqcheck_job.yaml" | sed '/^$/d' > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -o 'Verdict: .*' run.log || tail -5 run.log
echo "exit $status after $(( $(date +%s) - start )) s (0 equivalent, 1 not equivalent, 2 no answer)" | tee -a run.log
exit $status
