#!/usr/bin/env bash
# Runs the core reset benches of tests/reset on the RTL of one design description, in poppy, four states,
# each at 8 and at 4 lanes, with the description's clk period.
# Usage: tools/reset_mend_test.sh pass|fail OUT_DIR DESIGN_JSON
# "pass" needs every run to end with PASS. "fail" is met only when every run reaches the bench's end and the
# 8-lane run of each bench ends with missed checks, as on RTL without the core reset mend: reset_pulse_tb
# shows the one-edge reset and bist_request_reset_tb the BIST request lost in reset. A run that does not
# reach its end (compile error, timeout, crash) is neither a pass nor a wanted fail.
set -u
if [ $# -ne 3 ] || { [ "$1" != pass ] && [ "$1" != fail ]; }; then
  echo "usage: tools/reset_mend_test.sh pass|fail OUT_DIR DESIGN_JSON" >&2
  exit 2
fi
expect=$1
out=$(realpath -m "$2")
design=$(realpath -m "$3")
cd "$(dirname "$0")/.."
if [ ! -f "$design" ]; then
  echo "reset mend test: FAIL, no file $design"
  exit 1
fi
if ! files=$(python3 scripts/design_files.py "$design" files); then
  echo "reset mend test: FAIL, no RTL files in $design"
  exit 1
fi
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "reset mend test: FAIL, no file $file"
    exit 1
  fi
done
period=$(python3 -c 'import json, sys
print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"))' "$design")
mkdir -p "$out"
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
echo "reset mend test: $design, clk $period ns, expecting $expect"

# RUNS
# Each run ends as pass, missed (the bench's end with missed checks) or broken.
declare -A result
declare -A summary
for bench in reset_pulse_tb bist_request_reset_tb; do
  for lanes in 8 4; do
    log=$out/${bench}_$lanes.log
    start=$(date +%s)
    timeout 300 poppy sim --timescale 1ns/1ps --seed 1 --threads 1 -nospecify --top "$bench" -G LANES=$lanes \
      +period_ns="$period" tb/format_selector_tb_pkg.sv "tests/reset/$bench.sv" $files -v "$cells" tb/models/*.v \
      >"$log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    final=$(grep -Eo "^$bench: (PASS, [0-9]+ checks|FAIL, [0-9]+ of [0-9]+ checks missed)" "$log" | tail -1)
    if [ "$status" -eq 0 ] && [[ "$final" == *PASS* ]]; then
      result[$bench,$lanes]=pass
    elif [ "$status" -ne 0 ] && echo "$final" | grep -Eq 'FAIL, [1-9][0-9]* of'; then
      result[$bench,$lanes]=missed
    else
      result[$bench,$lanes]=broken
      [ "$status" -eq 124 ] && final="timeout after 300 s" || final="exit $status, no final line"
    fi
    summary[$bench,$lanes]="$lanes lanes: ${final#"$bench: "}, ${seconds} s"
    echo "  $bench, $lanes lanes: ${result[$bench,$lanes]} ($log)"
    grep '^FAIL at' "$log" | head -4 | cut -c1-300 | sed 's/^/      /'
    if [ "${result[$bench,$lanes]}" = broken ]; then
      grep -v '^FAIL at' "$log" | tail -5 | sed 's/^/      /'
    fi
  done
done

# VERDICT
good=0
for bench in reset_pulse_tb bist_request_reset_tb; do
  eight=${result[$bench,8]}
  four=${result[$bench,4]}
  runs="${summary[$bench,8]}; ${summary[$bench,4]}"
  if [ "$eight" = broken ] || [ "$four" = broken ]; then
    echo "$bench: FAIL, a run did not reach the bench's end ($runs)"
  elif [ "$expect" = pass ] && [ "$eight" = pass ] && [ "$four" = pass ]; then
    echo "$bench: pass ($runs)"
    good=$((good + 1))
  elif [ "$expect" = pass ]; then
    echo "$bench: FAIL, checks missed ($runs)"
  elif [ "$eight" = missed ]; then
    echo "$bench: fails as it must on this RTL ($runs)"
    good=$((good + 1))
  else
    echo "$bench: FAIL, the bench passed at 8 lanes on RTL where it must fail ($runs)"
  fi
done
if [ "$good" -eq 2 ] && [ "$expect" = pass ]; then
  echo "reset mend test: pass"
  exit 0
fi
if [ "$good" -eq 2 ]; then
  echo "reset mend test: fails as it must on this RTL"
  exit 0
fi
echo "reset mend test: FAIL, $((2 - good)) of 2 benches not as expected"
exit 1
