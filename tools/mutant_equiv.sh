#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
if [ $# -lt 1 ]; then
  echo "usage: tools/mutant_equiv.sh OUT_DIR [JOB..]" >&2
  exit 2
fi
out=$(realpath -m "$1")
shift
wanted=" $* "
list=${MUTANT_LIST:-tools/mutant_equiv.txt}
rtl_dir=${MUTANT_RTL:-rtl}
threads=${EQUIV_THREADS:-1}
budget=${EQUIV_BUDGET:-900}
parallel=${MUTANT_JOBS:-1}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib_dir=$PLATFORM_DIR/lib/NLDM
mkdir -p "$out"

# LIBRARIES
source tools/equiv_libraries.sh
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
mapfile -t design_files < <(python3 scripts/design_files.py design.json files)

# One mutant: a patched copy of the RTL is synthesized as tools/synth.tcl does and proved
# against the reference of the unchanged RTL, both from the reset that the list names.
# A job is named by the mutant's number, with a suffix after a dot where one mutant has
# several jobs; the job "rtl" proves the unchanged RTL against itself.
# Prints one line, "mutant JOB: equivalent|different|undecided|error ...".
prove() {
  local number=$1 unit=$2 expect=$3 reset=$4 parameters=$5 models=$6 extra=$7
  local dir=$out/m$number
  local patch=-
  [ "$number" != rtl ] && patch=tests/cases/mutants/m$(printf %03d "${number%%.*}").patch
  rm -rf "$dir"
  mkdir -p "$dir/job/in"
  [ "$patch" = - ] || [ -f "$patch" ] || { echo "mutant $number: error, no $patch"; return; }

  # SOURCES
  # A macro named under models is replaced in both designs by its behaviour, so that the proof
  # follows its contents instead of comparing its pins.
  mkdir -p "$dir/golden"
  cp -r "$rtl_dir" "$dir/golden/rtl"
  cp -r "$rtl_dir" "$dir/rtl"
  if [ "$patch" != - ]; then
    patch -s -p1 --fuzz=0 -d "$dir" < "$patch" > "$dir/patch.log" 2>&1 || { echo "mutant $number: error, patch does not apply"; return; }
  fi
  local box_args=() model_files=()
  for macro in $macros; do
    if [[ ",$models," == *",$macro,"* ]]; then
      sed -i -E "s/^( *)$macro( +u_)/\1${macro}_model\2/" "$dir"/rtl/*.sv "$dir"/golden/rtl/*.sv
      model_files+=("$root/tests/cases/mutants/${macro}_model.v")
    else
      box_args+=(--blackbox "$macro")
    fi
  done
  : > "$dir/files.f"
  local golden=()
  for file in "${design_files[@]}"; do
    echo "$dir/$file" >> "$dir/files.f"
    golden+=("$dir/golden/$file")
  done
  for file in "${model_files[@]}"; do
    echo "$file" >> "$dir/files.f"
    golden+=("$file")
  done

  # MUTANT is a parameter of the patched copy alone.
  local parameter_args=() synth_parameters=()
  if [ "$parameters" != "-" ]; then
    for parameter in ${parameters//,/ }; do
      [[ "$parameter" == MUTANT=* ]] || parameter_args+=(-G "$parameter")
      synth_parameters+=("$parameter")
    done
  fi

  # REFERENCE
  gatesyn ref --top "$unit" "${lib_args[@]}" "${box_args[@]}" "${parameter_args[@]}" \
    -o "$dir/job/in/ref.v" --findings "$dir/ref.findings" "${golden[@]}" > "$dir/ref.log" 2>&1 \
    || { echo "mutant $number: error, reference failed (see $dir/ref.log)"; return; }
  local golden_x=free
  if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$dir/ref.findings"; then
    golden_x=dont_care
  fi

  # CANDIDATE
  # The top keeps its own constraints; a unit gets only its clock.
  local sdc=constraints/func.sdc
  if [ "$unit" != format_selector ]; then
    sdc=$dir/unit.sdc
    echo "create_clock -name clk -period 666 [get_ports clk]" > "$sdc"
  fi
  SYNTH_THREADS=$threads gatesyn tools/mutant_synth.tcl "$unit" "$dir/files.f" "$sdc" "$dir/synth" "${synth_parameters[@]}" \
    > "$dir/synth.log" 2>&1 || { echo "mutant $number: error, synthesis failed (see $dir/synth.log)"; return; }
  cp "$dir/synth/$unit.v" "$dir/job/in/net.v"

  # JOB
  # Both designs start from the reset, held long enough for every synchronous reset to act.
  # A job key of the list replaces the default of the same name, and constant.NAME=VALUE
  # holds one more input.
  local clocks="['clk']"
  [ "$unit" = format_selector ] && clocks="['clk', 'tck']"
  local mode=reset constants="scan_en: 0" keys=()
  if [ "$extra" != "-" ]; then
    for key in ${extra//,/ }; do
      case $key in
        mode=*) mode=${key#mode=} ;;
        constant.*) key=${key#constant.}; constants="$constants, ${key/=/: }" ;;
        *) keys+=("${key/=/: }") ;;
      esac
    done
  fi
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$unit'"
    echo "verilog_design2_top: '$unit'"
    printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
    echo "mode: $mode"
    echo "reset: {$reset}"
    echo "reset_cycles: 16"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $clocks"
    echo "control_rule: off"
    echo "constants: {$constants}"
    echo "hints: ['$dir/synth/stages']"
    for key in "${keys[@]}"; do
      echo "$key"
    done
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
  } > "$dir/job/job.yaml"

  local start=$SECONDS status
  (cd "$dir/job" && eqcheck --config job.yaml > eqcheck.out 2>&1)
  status=$?
  local seconds=$((SECONDS - start))
  local verdict
  case $status in
    0) verdict=equivalent ;;
    1) verdict=different ;;
    2) verdict=undecided ;;
    *) verdict=error ;;
  esac
  local line
  line=$(grep -o 'Verdict: .*' "$dir/job/eqcheck.out" | tail -1)
  echo "mutant $number: $verdict (exit $status, ${seconds} s, expected $expect) $line"
}

# MUTANTS
# Each line: job, unit, expected verdict, then as lists joined by commas (or -): the reset and
# the parameters of the unit (NAME=VALUE), the macros replaced by their behaviour, and further job
# keys (NAME=VALUE). A job is picked on the command line by its name or by its mutant's number.
running=0
numbers=()
while read -r number unit expect reset parameters models extra; do
  case "$number" in ''|\#*) continue ;; esac
  if [ -n "${wanted// /}" ] && [[ "$wanted" != *" $number "* ]] && [[ "$wanted" != *" ${number%%.*} "* ]]; then
    continue
  fi
  numbers+=("$number")
  rm -f "$out/m$number.result"
  reset=$(echo "$reset" | sed 's/=/: /g; s/,/, /g')
  prove "$number" "$unit" "$expect" "$reset" "$parameters" "$models" "${extra:--}" > "$out/m$number.result" &
  running=$((running + 1))
  if [ "$running" -ge "$parallel" ]; then
    wait -n
    running=$((running - 1))
  fi
done < "$list"
wait

# VERDICT
# A mutant passes only with the verdict that the list expects; undecided is never a pass.
status=0
count=0
for number in "${numbers[@]}"; do
  line=$(cat "$out/m$number.result")
  echo "$line"
  count=$((count + 1))
  verdict=$(echo "$line" | sed -E 's/^mutant [^:]+: ([a-z]+).*/\1/')
  expect=$(echo "$line" | sed -E 's/.*expected ([a-z]+)\).*/\1/')
  [ "$verdict" = "$expect" ] || status=1
done
[ "$count" -gt 0 ] || { echo "mutant_equiv: no mutant was run"; status=1; }
echo "mutant_equiv: exit $status"
exit $status
