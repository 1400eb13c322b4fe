#!/usr/bin/env bash
# Runs every bench run of design.json at 81 phases of host_clk against clk, on a copy of the RTL with
# the package's LANES set to the value given. The sign-off bench runs each case at one phase and with
# the committed LANES; this sweep adds the other phase relations of the two clocks and the second
# accepted lane count. The RTL copy may take a mutation, for the check's damaged inputs.
set -uo pipefail

usage="usage: check_bench_sweep.sh WORK LANES [RTL_FILE SED_SCRIPT]"
work=${1:?$usage}
lanes=${2:?$usage}
target=${3:-}
mutation=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)

# host_clk is 4.069 ns. Its edges fall at two phases of clk (the ratio is 4.5), and the first edge moves
# from 0 to 4.0 ns in steps of 0.05 ns, so that each of those two phases is taken at 9 points or more
# across the core period of 0.9042 ns.
PHASE_STEPS=81
PHASE_STEP_NS=0.05
JOBS=${SWEEP_JOBS:-8}

fail() {
  echo "FAIL bench sweep: $*"
  exit 1
}

for tool in verilator python3 timeout xargs; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
version=$(verilator --version | sed -nE 's/^Verilator ([0-9]+)\..*/\1/p')
[[ ${version:-0} -ge 5 ]] || fail "$(command -v verilator) is Verilator ${version:-of unknown version}, not 5 or newer"
[[ $lanes == 1 || $lanes == 2 ]] || fail "LANES $lanes is not one of the accepted 1 and 2"
if [[ -n $target || -n $mutation ]]; then
  [[ -f $root/$target ]] || fail "$target does not exist"
  [[ -f $mutation ]] || fail "$mutation does not exist"
fi

# RTL COPY
rm -rf "$work"
mkdir -p "$work/logs"
mapfile -t sources < <(cd "$root" && python3 -c \
  'import json; print("\n".join(json.load(open("design.json"))["files"]))') || fail "design.json gives no file list"
[[ ${#sources[@]} -gt 0 ]] || fail "design.json lists no RTL file"
for source in "${sources[@]}"; do
  [[ -f $root/$source ]] || fail "$source, listed in design.json, does not exist"
  mkdir -p "$work/$(dirname "$source")"
  cp "$root/$source" "$work/$source"
done
mapfile -t runs < <(cd "$root" && python3 -c \
  'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || fail "design.json gives no bench runs"
[[ ${#runs[@]} -gt 0 ]] || fail "design.json lists no bench run"
period_ns=$(cd "$root" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "design.json gives no clock period"

package=$work/rtl/langkawi_pkg.sv
[[ -f $package ]] || fail "rtl/langkawi_pkg.sv is not an RTL file of design.json"
[[ $(grep -cE '^  localparam int LANES = [0-9]+;' "$package") -eq 1 ]] || fail "rtl/langkawi_pkg.sv has no single LANES line"
sed -i -E "s/^(  localparam int LANES = )[0-9]+;/\1$lanes;/" "$package"
grep -qE "^  localparam int LANES = $lanes;" "$package" || fail "LANES could not be set to $lanes"

if [[ -n $mutation ]]; then
  [[ -f $work/$target ]] || fail "$target is not an RTL file of design.json"
  sed -i -f "$mutation" "$work/$target" || fail "sed could not apply $mutation"
  cmp -s "$root/$target" "$work/$target" && fail "$mutation left $target unchanged"
  echo "check_bench_sweep.sh: $target changed by $mutation"
  diff "$root/$target" "$work/$target"
fi

# COMPILE
# Verilator 5 with the bench's own SRAM models and the model of the kit's clock gate, as the
# power-rule check builds it.
verilator --binary --timing --timescale 1ns/1ps -j 8 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$work/obj" --top-module langkawi_pdcch_tb -o bench \
  "$root"/tb/models/fakeram_256x128.v "$root"/tb/models/fakeram_256x64.v "$root"/tests/power/icg_model.sv \
  "${sources[@]/#/$work/}" "$root"/tb/langkawi_pdcch_tb.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "Verilator could not build the bench (log in $work/compile.log)"; }
[[ -x $work/obj/bench ]] || fail "Verilator left no program in $work/obj"

# RUNS
# One job for each run and phase. A job passes when the bench ends with BENCH PASS, prints no BENCH
# FAIL, and names the lane count and phase that it was given. Every job writes one verdict line.
jobs=$work/jobs.txt
: > "$jobs"
for ((step = 0; step < PHASE_STEPS; step++)); do
  phase=$(python3 -c "print(f'{$step * $PHASE_STEP_NS:.3f}')")
  for args in "${runs[@]}"; do
    echo "$phase|$args" >> "$jobs"
  done
done

run_one() {
  local phase=${1%%|*} args=${1#*|} name log status last
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log=$SWEEP_WORK/logs/$name.phase$phase.log
  # shellcheck disable=SC2086
  (cd "$SWEEP_ROOT" && timeout 120 "$SWEEP_WORK/obj/bench" +verilator+seed+1 $args \
    +host_phase_ns="$phase" +period_ns="$SWEEP_PERIOD") > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ $status -ne 0 ]]; then
    echo "FAIL|$phase|$args|stopped with status $status"
  elif grep -q '^BENCH FAIL' "$log" || [[ $last != "BENCH PASS" ]]; then
    echo "FAIL|$phase|$args|$(grep -m1 '^BENCH FAIL' "$log" || echo "last line: $last")"
  elif ! grep -qE "LANES $SWEEP_LANES, host phase $phase ns$" "$log"; then
    echo "FAIL|$phase|$args|the bench did not report LANES $SWEEP_LANES and host phase $phase ns"
  else
    echo "PASS|$phase|$args"
  fi
}
export -f run_one
export SWEEP_WORK=$work SWEEP_ROOT=$root SWEEP_PERIOD=$period_ns SWEEP_LANES=$lanes

start=$SECONDS
tr '\n' '\0' < "$jobs" | xargs -0 -n 1 -P "$JOBS" bash -c 'run_one "$1"' _ > "$work/verdicts.txt"
expected=$(wc -l < "$jobs")
verdicts=$(wc -l < "$work/verdicts.txt")
passed=$(grep -c '^PASS|' "$work/verdicts.txt")
failed=$(grep -c '^FAIL|' "$work/verdicts.txt")
echo "check_bench_sweep.sh: LANES $lanes, ${#runs[@]} runs at $PHASE_STEPS host phases: $passed passed, $failed failed, $((SECONDS - start)) s"
for args in "${runs[@]}"; do
  count=$(awk -F'|' -v run="$args" '$1 == "FAIL" && $3 == run' "$work/verdicts.txt" | wc -l)
  [[ $count -eq 0 ]] || echo "  $args: failed at $count phases, first: \
$(awk -F'|' -v run="$args" '$1 == "FAIL" && $3 == run {print "phase " $2 " ns: " $4; exit}' "$work/verdicts.txt")"
done
[[ $verdicts -eq $expected ]] || fail "$verdicts verdicts for $expected jobs"
[[ $failed -eq 0 && $passed -eq $expected ]] || fail "$failed of $expected runs failed (verdicts in $work/verdicts.txt)"
echo "PASS bench sweep: LANES $lanes, every run of design.json at $PHASE_STEPS phases of host_clk"
