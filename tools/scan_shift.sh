#!/usr/bin/env bash
# Shifts a pattern through every scan chain of a netlist in poppy.
# Usage: tools/scan_shift.sh NETLIST OUT_DIR [FLOPS]
# FLOPS defaults to the scan flip-flops counted in the netlist; a wrong count
# makes the check fail, which is how it is seen to fail on a bad input.
set -u
cd "$(dirname "$0")/.."
netlist=$1
out=$2
tools/cell_models.sh "$netlist" "$out" || exit 1
flops=${3:-$(grep -c '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[RLS]* ' "$netlist")}
poppy sim --timescale 1ns/1ps --seed 1 -nospecify --top scan_shift_tb +flops="$flops" \
  tests/scan/scan_shift_tb.sv "$netlist" "$out/cells.v" "$out/extra_cells.v" tb/models/*.v > "$out/scan_shift.log" 2>&1
status=$?
grep '^scan_shift' "$out/scan_shift.log" | tail -18
exit $status
