#!/bin/sh
# Link stage unit test: stages 0 and 1, then 5 and 6, built side by side
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/link_stage"
seed=${1:-1}
mkdir -p "$out"

# Two builds of two jobs each, at -O0 because the compile takes far longer than the run
builds=""
for first in 0 5; do
  rm -f "$out/stages_$first/ctf_link_stage_tb"
  verilator --binary --timing -j 2 -Wno-fatal -CFLAGS -O0 \
    -GFIRST_STAGE="$first" --top-module ctf_link_stage_tb \
    --Mdir "$out/stages_$first" -o ctf_link_stage_tb \
    "$root/rtl/ctf_pkg.sv" "$root/rtl/ctf_link_stage.sv" "$root/tests/unit/ctf_link_stage_tb.sv" \
    > "$out/stages_$first.build.log" 2>&1 &
  builds="$builds $!"
done

status=0
for build in $builds; do
  wait "$build" || status=1
done
if [ $status -ne 0 ]; then
  cat "$out/stages_0.build.log" "$out/stages_5.build.log"
  exit 1
fi

for first in 0 5; do
  "$out/stages_$first/ctf_link_stage_tb" +seed="$seed" > "$out/stages_$first.log" 2>&1 || status=1
  grep -v '^- ' "$out/stages_$first.log"
  grep -q '^PASS' "$out/stages_$first.log" || status=1
done

exit $status
