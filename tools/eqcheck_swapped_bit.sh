#!/usr/bin/env bash
# Failing case of the equivalence check: a copy of a netlist in which the
# pass-through's output register pt_out_data[0] loads bit 1 of its stage
#   tools/eqcheck_swapped_bit.sh NETLIST OUTDIR
# Passes when the check finds the difference (exit 1).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$2"
work=$(realpath "$2")
copy=$work/swapped_bit.v

python3 - "$1" "$copy" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
register = re.compile(r"(\\u_passthrough\.pt_out_data\[0\]\S*\s*\((?:(?!\);).)*?\.D\()\\u_passthrough\.stage_data\[0\] ", re.S)
text, count = register.subn(r"\1\\u_passthrough.stage_data[1] ", text, count=1)
if count != 1:
    sys.exit("pt_out_data[0] register not found")
open(sys.argv[2], "w").write(text)
PY
[ -s "$copy" ] || exit 1
diff "$1" "$copy"

"$root/tools/eqcheck.sh" "$copy" "$work/run"
status=$?
if [ $status = 1 ]; then
  echo "swapped bit: not equivalent, as it must be"
  exit 0
fi
echo "swapped bit: exit $status, but the check must find the difference"
exit 1
