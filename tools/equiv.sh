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

# JOB FILES
# The lines that every job shares: its two designs with the macro boxes and the libraries first, the report,
# log and budgets last.
job_head() {
  echo "input_paths:"
  echo "  - [$1]"
  echo "  - [$2]"
  echo "verilog_design1_top: 'format_selector'"
  echo "verilog_design2_top: 'format_selector'"
  printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
}
job_tail() {
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "budget_wall_s: ${EQUIV_BUDGET:-900}"
  echo "threads: ${EQUIV_THREADS:-4}"
}

# Runs the job in folder $1 and prints its verdict; the tool's exit status is returned.
run_job() {
  (cd "$1" && rm -f report.json && eqcheck --config job.yaml > eqcheck.out 2>&1)
  local status=$?
  tail -3 "$1/eqcheck.out"
  return $status
}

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

# CLOCK GATE CLONES
# A layout that splits clock gates into clones (EQUIV_CLONED_GATES=allow) gets two proofs. The netlist with
# each clone merged back into its gate (its gated clock joined to the gate's, the clone removed) is proved
# against the RTL as above, and the netlist as laid out is proved against the merged one with registers
# paired by name, the clones taken as copies of their gates and each gate as the enable of its registers, so
# every clone's enable cone is compared. eqcheck pairs no register behind a clone with the RTL directly.
# EQUIV_CLONE_FAULT=1 ties one clone's enable to its scan enable in the laid-out copy, which the second proof
# must refuse.
if [ -n "${EQUIV_CLONED_GATES:-}" ]; then
  mkdir -p "$out/clones/in"
  cp "$out/in/ref.v.boxes" "$out/clones/in/boxes"
  python3 - "$out/in/net.v" "$out/clones/in/golden.v" "$out/clones/in/candidate.v" "${EQUIV_CLONE_FAULT:-0}" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
instance = re.compile(r'^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n', re.M | re.S)
gates = {}
for found in instance.finditer(text):
    pins = dict(re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', found.group(3)))
    gates[found.group(2).strip()] = (found, {pin: net.strip() for pin, net in pins.items()})
clones = {name: gate for name, gate in gates.items() if re.search(r'_clone\d+$', name)}
if not clones:
    sys.exit("equiv: EQUIV_CLONED_GATES is set but the netlist has no clock gate clone")
merged = text
for name, (found, pins) in sorted(clones.items()):
    original = re.sub(r'_clone\d+$', '', name)
    if original not in gates:
        sys.exit(f"equiv: clone {name} has no gate {original}")
    merged = merged.replace(found.group(0), '')
    gated = gates[original][1]['GCLK']
    merged = re.sub(r'\(\s*' + re.escape(pins['GCLK']) + r'\s*\)', lambda match: f'({gated} )', merged)
    merged = re.sub(r'^\s*wire\s+' + re.escape(pins['GCLK']) + r'\s*;\n', '', merged, flags=re.M)
candidate = text
if sys.argv[4] == '1':
    name, (found, pins) = sorted(clones.items())[0]
    candidate = candidate.replace(found.group(0), found.group(0).replace(f".ENA({pins['ENA']}", f".ENA({pins['SE']}", 1))
    print(f"equiv: fault: the enable of {name} tied to its scan enable")
open(sys.argv[2], 'w').write(merged)
open(sys.argv[3], 'w').write(candidate)
print(f"equiv: {len(clones)} clock gate clones merged into {len({re.sub(r'_clone[0-9]+$', '', n) for n in clones})} gates")
PY
  cp "$out/clones/in/golden.v" "$out/in/net.v"
  {
    job_head "'in/golden.v', 'in/boxes'" "'in/candidate.v', 'in/boxes'"
    echo "registers: paired"
    echo "cloned_gates: $EQUIV_CLONED_GATES"
    echo "clock_gates: as_enables"
    echo "clock: ['clk', 'tck']"
    echo "control_rule: off"
    job_tail
  } > "$out/clones/job.yaml"
  run_job "$out/clones"
  status=$?
  echo "equiv: clones against the merged netlist, eqcheck exit $status"
  [ "$status" -eq 0 ] || exit "$status"
  [ "${EQUIV_CLONE_FAULT:-0}" != 1 ] || exit 0
fi

# JOB
# Registers are free and matched through the synthesis stages. No reset is named, so the
# netlist must act as the RTL from any power-up state. Only scan_en is held, and test_mode is
# compared as a functional input.
{
  job_head "'in/ref.v', 'in/ref.v.boxes'" "'in/net.v', 'in/ref.v.boxes'"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'tck']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['$stages']"
  job_tail
} > "$out/job.yaml"

run_job "$out"
status=$?
echo "equiv: eqcheck exit $status"
exit $status
