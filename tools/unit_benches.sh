#!/usr/bin/env bash
# Runs every unit bench in poppy, four states, from the project's root.
# Usage: tools/unit_benches.sh [BUILD_DIR]
set -u
cd "$(dirname "$0")/.."
out=${1:-build}/unit
mkdir -p "$out"
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
lane_rams="rtl/clock_gate.sv rtl/lane_buffer_ram.sv rtl/hash_table_ram.sv tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v"
lane_files="rtl/lane.sv rtl/lz_probe.sv rtl/line_analyzer.sv rtl/ram_bist.sv $lane_rams $cells tests/unit/lane_tb.sv"
allocator_files="tests/unit/allocator_tb.sv rtl/allocator.sv rtl/bitmap_ram.sv rtl/config_regs.sv rtl/egress.sv rtl/ram_bist.sv tb/models/fakeram_256x64.v rtl/clock_gate.sv -v $cells"

# BENCHES
# name, top, options and files
benches=(
  "ram_bist ram_bist_tb -nospecify tests/unit/ram_bist_tb.sv rtl/ram_bist.sv rtl/clock_gate.sv -v $cells"
  "tap_controller_8 tap_controller_tb -G LANES=8 tests/unit/tap_controller_tb.sv rtl/tap_controller.sv rtl/reset_sync.sv rtl/sync_2ff.sv"
  "tap_controller_4 tap_controller_tb -G LANES=4 tests/unit/tap_controller_tb.sv rtl/tap_controller.sv rtl/reset_sync.sv rtl/sync_2ff.sv"
  "bist_control_8 bist_control_tb -nospecify -G LANES=8 tests/unit/bist_control_tb.sv rtl/bist_control.sv rtl/sync_2ff.sv rtl/clock_gate.sv -v $cells"
  "bist_control_4 bist_control_tb -nospecify -G LANES=4 tests/unit/bist_control_tb.sv rtl/bist_control.sv rtl/sync_2ff.sv rtl/clock_gate.sv -v $cells"
  "ingress_8 ingress_tb -nospecify -G LANES=8 tests/unit/ingress_tb.sv rtl/ingress.sv rtl/clock_gate.sv -v $cells"
  "ingress_4 ingress_tb -nospecify -G LANES=4 tests/unit/ingress_tb.sv rtl/ingress.sv rtl/clock_gate.sv -v $cells"
  "selector_8 selector_tb -nospecify -G LANES=8 tests/unit/selector_tb.sv rtl/selector.sv rtl/clock_gate.sv -v $cells"
  "selector_4 selector_tb -nospecify -G LANES=4 tests/unit/selector_tb.sv rtl/selector.sv rtl/clock_gate.sv -v $cells"
  "allocator allocator_tb -nospecify $allocator_files"
  "allocator_stuck allocator_tb -nospecify +bist_stuck=u_bitmap_1 $allocator_files"
  "lz_probe_8 lz_probe_tb -G LANES=8 rtl/lz_probe.sv $lane_rams $cells tests/unit/lz_probe_tb.sv"
  "lz_probe_4 lz_probe_tb -G LANES=4 rtl/lz_probe.sv $lane_rams $cells tests/unit/lz_probe_tb.sv"
  "line_analyzer line_analyzer_tb rtl/clock_gate.sv rtl/line_analyzer.sv $cells tests/unit/line_analyzer_tb.sv"
  "lane_8 lane_tb $lane_files"
  "lane_4 lane_tb -G LANES=4 -G LANE_INDEX=2 $lane_files"
  "lane_stuck lane_tb +bist_stuck=u_hash_table $lane_files"
)

# RUNS
passed=0
failed=0
for bench in "${benches[@]}"; do
  read -r name top options <<<"$bench"
  if timeout 300 poppy sim --timescale 1ns/1ps --seed 1 +incdir+tests/unit --top "$top" $options >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "unit $name: pass"
  else
    failed=$((failed + 1))
    echo "unit $name: FAIL ($out/$name.log)"
    tail -5 "$out/$name.log" | sed 's/^/    /'
  fi
done
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
