#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FOUR_STATE_BUILD:-$root/build/four_state}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Icarus reports the kit models' edge-sensitive ifnone paths as unsupported and ignores them
if ! iverilog -g2012 -s ime_x_tb -o "$build/ime_x_tb.vvp" \
    "$root"/rtl/*.sv \
    "$root/macros/fakeregfile_128x64.sv" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$root/tests/four_state/ime_x_tb.sv" > "$build/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/build.log"
  echo "FOUR-STATE FAIL: build"
  exit 1
fi

timeout 600 vvp -n "$build/ime_x_tb.vvp" "$@" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
last=$(grep -v -e '^VCD' -e '\$finish called' "$build/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/run.log"; then
  echo "FOUR-STATE FAIL"
  exit 1
fi
echo "FOUR-STATE PASS"
