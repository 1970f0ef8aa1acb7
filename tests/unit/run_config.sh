#!/bin/sh
# Unit tests of the configuration unit, the record path and the clock controller
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/config"
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$build"

# Kit cell models for the clock gates and muxes
kit="-DFUNCTIONAL -DUNIT_DELAY=#0 $cells/primitives.v $cells/sky130_fd_sc_hd.v"

common="$root/rtl/ctf_pkg.sv $root/rtl/ctf_sync.sv $root/rtl/ctf_sync_bus.sv $root/rtl/ctf_reset_sync.sv"
clock="$root/rtl/ctf_clock_gate.sv $root/rtl/ctf_clock_mux.sv $root/rtl/ctf_clock_ctrl.sv"
memory="$root/rtl/ctf_sram.sv $root/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"

status=0

run() {
  top=$1
  shift
  log="$build/$top.log"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
      -Wno-fatal -Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
      -Mdir "$build/obj_$top" --top-module "$top" "$@" >"$build/$top.build.log" 2>&1; then
    echo "FAIL $top (build, see $build/$top.build.log)"
    status=1
    return
  fi
  "$build/obj_$top/V$top" +verilator+seed+${SEED:-1} >"$log" 2>&1 || true
  if grep -q "^PASS $top" "$log"; then
    grep "^PASS $top" "$log"
  else
    grep "ERROR\|^FAIL" "$log" | head -20 || true
    echo "FAIL $top (see $log)"
    status=1
  fi
}

run ctf_clock_ctrl_tb $kit $common $clock "$root/tests/unit/ctf_clock_ctrl_tb.sv"

run ctf_config_tb $common "$root/rtl/ctf_config.sv" "$root/tests/unit/ctf_config_tb.sv"

run ctf_tracklet_buffer_tb $kit $common $clock $memory \
  "$root/rtl/ctf_tracklet_writer.sv" "$root/rtl/ctf_tracklet_buffer.sv" \
  "$root/rtl/ctf_passthrough.sv" "$root/tests/unit/ctf_tracklet_buffer_tb.sv"

exit $status
