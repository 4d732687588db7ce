#!/usr/bin/env bash
# Four-state reset check in poppy, on the RTL or on a netlist.
# Usage: tools/reset_check.sh rtl OUT_DIR [PLUSARGS]
#        tools/reset_check.sh NETLIST OUT_DIR [PLUSARGS]
# +skip_tap_reset leaves trst_n high, a bad input on which the check must fail. DESIGN_JSON names the
# description whose RTL files are read (design.json by default).
set -u
cd "$(dirname "$0")/.."
design=$1
out=$2
shift 2
mkdir -p "$out"
if [ "$design" = rtl ]; then
  platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
  sources=$(python3 scripts/design_files.py "${DESIGN_JSON:-design.json}" files)
  sources="$sources -v $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
else
  tools/cell_models.sh "$design" "$out" || exit 1
  sources="$design $out/cells.v $out/extra_cells.v"
fi
poppy sim --timescale 1ns/1ps --seed 1 -nospecify --top reset_x_tb "$@" \
  tests/xcheck/reset_x_tb.sv $sources tb/models/*.v > "$out/reset_x.log" 2>&1
status=$?
grep '^reset_x' "$out/reset_x.log" | tail -6
exit $status
