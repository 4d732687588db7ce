#!/usr/bin/env bash
# Runs the egress pointer bench of the ECO on a given egress RTL, in poppy, four states by default.
# Usage: tools/eco_test.sh [--two-state] pass|fail OUT_DIR RTL_FILES...
# "fail" is met only when the bench runs to its end with missed checks, as it must on the 1.0 RTL.
# --two-state runs the bench in poppy's Verilator mode, where unknowns become random values.
set -u
two_state=0
if [ "${1:-}" = --two-state ]; then
  two_state=1
  shift
fi
if [ $# -lt 3 ] || { [ "$1" != pass ] && [ "$1" != fail ]; }; then
  echo "usage: tools/eco_test.sh [--two-state] pass|fail OUT_DIR RTL_FILES..." >&2
  exit 2
fi
expect=$1
out=$(realpath -m "$2")
shift 2
files=()
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "eco test: FAIL, no file $file"
    exit 1
  fi
  files+=("$(realpath "$file")")
done
cd "$(dirname "$0")/.."
mkdir -p "$out"
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=eco/egress_pointer_tb.sv
log=$out/egress_pointer.log
rm -f "$log"

# RUN
if [ "$two_state" -eq 0 ]; then
  timeout 300 poppy sim --timescale 1ns/1ps --seed 1 --threads 1 -nospecify --top egress_pointer_tb \
    "$bench" "${files[@]}" -v "$cells" >"$log" 2>&1
  status=$?
else
  rm -rf "$out/obj"
  timeout 600 poppy verilate --binary --timing -j 2 --x-assign unique --x-initial unique \
    --top-module egress_pointer_tb -Mdir "$out/obj" "$bench" "${files[@]}" -v "$cells" >"$out/build.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    timeout 300 "$out/obj/Vegress_pointer_tb" +verilator+rand+reset+2 +verilator+seed+1 >"$log" 2>&1
    status=$?
  else
    tail -20 "$out/build.log" >"$log"
  fi
fi

# VERDICT
grep '^FAIL at' "$log" | head -12 | sed 's/^/    /'
grep -Eo 'egress_pointer_tb: (PASS, [0-9]+ checks|FAIL, [0-9]+ of [0-9]+ checks missed)' "$log" | tail -1
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q '^egress_pointer_tb: PASS, [0-9]* checks' "$log"; then
    echo "eco test: pass ($log)"
    exit 0
  fi
  echo "eco test: FAIL, exit $status ($log)"
  tail -5 "$log" | sed 's/^/    /'
  exit 1
fi
if [ "$status" -ne 0 ] && grep -Eq 'egress_pointer_tb: FAIL, [1-9][0-9]* of [0-9]+ checks missed' "$log"; then
  echo "eco test: fails as it must on this RTL ($log)"
  exit 0
fi
if [ "$status" -eq 0 ]; then
  echo "eco test: FAIL, the bench passed on RTL where it must fail ($log)"
else
  echo "eco test: FAIL, the bench did not run to its end, exit $status ($log)"
  tail -5 "$log" | sed 's/^/    /'
fi
exit 1
