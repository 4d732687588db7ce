#!/usr/bin/env bash
# Usage: tools/bist_netlist.sh NETLIST OUT_DIR [PLUSARGS]
#        tools/bist_netlist.sh --check LOG [PLUSARGS]
set -u
cd "$(dirname "$0")/.."

# LOG CHECK
# Every macro needs exactly one line with its expected result, and the log must end on the count. With
# --check an existing log is judged alone, which is how a log without a macro's line is seen to fail.
check_log() {
  local log=$1
  shift
  local stuck=""
  for argument in "$@"; do
    case $argument in
      +bist_stuck=*) stuck=${argument#+bist_stuck=} ;;
    esac
  done

  local names=()
  for lane in 0 1 2 3 4 5 6 7; do
    for unit in u_buffer_0 u_buffer_1 u_hash_table; do
      names+=("gen_lane[$lane].u_lane.$unit.u_macro")
    done
  done
  for bitmap in 0 1; do
    names+=("u_allocator.gen_bitmap[$bitmap].gen_macro_$bitmap.u_bitmap_$bitmap.u_macro")
  done

  local errors=0 missing=0 passes=0 fails=0 matched=0 index=0 expected
  for name in "${names[@]}"; do
    expected=pass
    if [ -n "$stuck" ] && [[ $name == *"$stuck"* ]]; then
      expected=fail
      matched=$((matched + 1))
    fi
    if [ "$(grep -cFx "bist_netlist: macro $index $name $expected" "$log")" != 1 ]; then
      [ $missing -lt 3 ] && echo "bist_netlist: no single line 'macro $index $name $expected' in the log"
      missing=$((missing + 1))
    fi
    if [ $expected = pass ]; then passes=$((passes + 1)); else fails=$((fails + 1)); fi
    index=$((index + 1))
  done
  if [ $missing != 0 ]; then
    echo "bist_netlist: $missing of ${#names[@]} macros without their expected line"
    errors=$((errors + 1))
  fi
  if [ -n "$stuck" ] && [ $matched != 1 ]; then
    echo "bist_netlist: +bist_stuck=$stuck names $matched macros, not one"
    errors=$((errors + 1))
  fi

  local count="bist_netlist: ${#names[@]} macros, $passes pass, $fails fail, 0 not as expected"
  if [ "$(grep '^bist_netlist:' "$log" | tail -1)" != "$count" ]; then
    echo "bist_netlist: the log does not end on '$count'"
    errors=$((errors + 1))
  fi
  [ $errors = 0 ]
}

if [ "${1:-}" = --check ]; then
  log=$2
  shift 2
  check_log "$log" "$@"
  exit $?
fi

netlist=$1
out=$2
shift 2
mkdir -p "$out"
tools/cell_models.sh "$netlist" "$out" || exit 1

# SIMULATION
# The bench stops itself when done is late. The wall-clock limit catches a simulator that hangs.
rm -f "$out/bist.log"
/usr/bin/time -f "bist_netlist: %e s wall, %M kB peak" -o "$out/bist.time" \
  timeout ${BIST_WALL_LIMIT:-600} \
  poppy sim --timescale 1ns/1ps --seed 1 -nospecify --threads 4 --build-threads 4 --top bist_netlist_tb "$@" \
    tests/bist/bist_netlist_tb.sv "$netlist" "$out/cells.v" "$out/extra_cells.v" tb/models/*.v \
    > "$out/bist.log" 2>&1
status=$?
cat "$out/bist.time"
grep -h 'bist_netlist\|stuck at' "$out/bist.log"

check_log "$out/bist.log" "$@" || status=1
if [ $status != 0 ]; then
  echo "bist_netlist: FAIL"
fi
exit $status
