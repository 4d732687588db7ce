#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
if [ $# -ne 3 ]; then
  echo "usage: tools/equiv.sh NETLIST OUT_DIR SYNTH_STAGES_DIR" >&2
  exit 2
fi
netlist=$(realpath -e "$1") || { echo "equiv: no netlist $1"; exit 1; }
out=$(realpath -m "$2")
# Without the synthesis stages as hints the search finds no relation in the budget.
[ -f "$3/hints.lec" ] || { echo "equiv: no hints.lec in $3"; exit 1; }
stages=$(realpath "$3")
rm -rf "$out/in"
mkdir -p "$out/in"
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM

# LIBRARIES
source tools/equiv_libraries.sh

# REFERENCE
# DESIGN_JSON names the description whose RTL files are the reference (design.json by default).
sources=$(python3 scripts/design_files.py "${DESIGN_JSON:-design.json}" files | sed "s|^|$root/|")
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
box_args=()
for macro in $macros; do
  box_args+=(--blackbox "$macro")
done
gatesyn ref --top format_selector "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  -o "$out/in/ref.v" --findings "$out/ref.findings" $sources > "$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; exit 1; }

# Where the reference holds an x (the egress queue reads past its third entry), the netlist may
# give any value. Under golden_x: free the search finds no relation between the registers and
# runs out of time.
# With EQUIV_STRICT_X=1 every x of the reference stays free, so the netlist must match it for each value
# the x may take (the default x of the synthesized multiplexers, which the selects never reach, passes).
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$out/ref.findings"; then
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$out/ref.findings" | sed 's/^/equiv: reference finding: /'
  if [ "${EQUIV_STRICT_X:-0}" != 1 ]; then
    golden_x=dont_care
  fi
fi
echo "equiv: golden_x $golden_x"

# CANDIDATE
# The scan outputs and the cells with no function (fill, decap, tap) come out
# of a copy of the netlist.
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^\s*(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\n', '', text, flags=re.M)
text = re.sub(r'\boutput\s+\[15:0\]\s+scan_out\s*;', 'wire [15:0] scan_out;', text)
text = re.sub(r'(module\s+format_selector\s*\()([^;]*?)\);', lambda m: m.group(1) + re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', m.group(2)) + ');', text, count=1, flags=re.S)
open(sys.argv[2], 'w').write(text)
PY

# JOB
# Registers are free and matched through the synthesis stages. No reset is named, so the
# netlist must act as the RTL from any power-up state. Only scan_en is held, and test_mode is
# compared as a functional input.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'format_selector'"
  echo "verilog_design2_top: 'format_selector'"
  printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'tck']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  # A layout that splits clock gates into clones asks for them to be taken as copies of the gate that
  # the paired registers share (EQUIV_CLONED_GATES=allow); the pass line then names it.
  if [ -n "${EQUIV_CLONED_GATES:-}" ]; then
    echo "cloned_gates: $EQUIV_CLONED_GATES"
  fi
  echo "hints: ['$stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "budget_wall_s: ${EQUIV_BUDGET:-900}"
  echo "threads: ${EQUIV_THREADS:-4}"
} > "$out/job.yaml"

cd "$out"
rm -f report.json
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
tail -3 eqcheck.out
echo "equiv: eqcheck exit $status"
exit $status
