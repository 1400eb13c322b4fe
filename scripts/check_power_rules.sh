#!/usr/bin/env bash
set -uo pipefail

usage="usage: check_power_rules.sh WORK [RTL_FILE SED_SCRIPT]"
work=${1:?$usage}
target=${2:-}
mutation=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL power rules: $*"
  exit 1
}

# Runs of the bench whose cases pass through reset, IDLE, ARMED, RECEIVE and DRAIN.
runs=(
  "+test=workload"
  "+test=backtoback"
  "+test=core_reset"
  "+test=stalls +re_stall=30 +llr_stall=30 +seed=1"
)

for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
version=$(verilator --version | sed -nE 's/^Verilator ([0-9]+)\..*/\1/p')
[[ ${version:-0} -ge 5 ]] || fail "$(command -v verilator) is Verilator ${version:-of unknown version}, not 5 or newer"
if [[ -n $target || -n $mutation ]]; then
  [[ -f $root/$target ]] || fail "$target does not exist"
  [[ -f $mutation ]] || fail "$mutation does not exist"
fi

# RTL COPY
# The design is built from a copy, so that a mutation never touches the checkout.
rm -rf "$work"
mkdir -p "$work"
mapfile -t sources < <(cd "$root" && python3 -c \
  'import json; print("\n".join(json.load(open("design.json"))["files"]))') || fail "design.json gives no file list"
[[ ${#sources[@]} -gt 0 ]] || fail "design.json lists no RTL file"
for source in "${sources[@]}"; do
  [[ -f $root/$source ]] || fail "$source, listed in design.json, does not exist"
  mkdir -p "$work/$(dirname "$source")"
  cp "$root/$source" "$work/$source"
done
period_ns=$(cd "$root" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "design.json gives no clock period"

if [[ -n $mutation ]]; then
  [[ -f $work/$target ]] || fail "$target is not an RTL file of design.json"
  sed -i -f "$mutation" "$work/$target" || fail "sed could not apply $mutation"
  cmp -s "$root/$target" "$work/$target" && fail "$mutation left $target unchanged"
  echo "check_power_rules.sh: $target changed by $mutation"
  diff "$root/$target" "$work/$target"
fi

# COMPILE
# Verilator 5 with the bench's own SRAM models and a model of the kit's clock gate, as the bench runs.
verilator --binary --timing --timescale 1ns/1ps -j 8 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$work/obj" --top-module power_rules_tb -o power_rules_tb \
  "$root"/tb/models/fakeram_256x128.v "$root"/tb/models/fakeram_256x64.v "$root"/tests/power/icg_model.sv \
  "${sources[@]/#/$work/}" "$root"/tb/langkawi_pdcch_tb.sv "$root"/tests/power/power_rules_tb.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "Verilator could not build the bench (log in $work/compile.log)"; }
[[ -x $work/obj/power_rules_tb ]] || fail "Verilator left no program in $work/obj"

# RUNS
# The bench reads its cases from tests/cases, so every run starts in the project's root.
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log=$work/run.$name.log
  start=$SECONDS
  # shellcheck disable=SC2086
  (cd "$root" && timeout 120 "$work/obj/power_rules_tb" +verilator+seed+1 $args +period_ns="$period_ns") > "$log" 2>&1
  status=$?
  grep -E '^(POWER|BENCH)' "$log"
  echo "run $args: $((SECONDS - start)) s"
  if [[ $status -ne 0 ]]; then
    echo "FAIL power rules: run $args stopped with status $status (log in $log)"
    failed=1
  elif grep -q '^BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL power rules: run $args did not pass the bench (log in $log)"
    failed=1
  elif ! grep -q '^POWER samples:' "$log"; then
    echo "FAIL power rules: run $args printed no monitor summary (log in $log)"
    failed=1
  elif grep -q '^POWER FAIL' "$log" || ! grep -q '^POWER PASS$' "$log"; then
    echo "FAIL power rules: run $args broke a power rule or left one unsampled (log in $log)"
    failed=1
  fi
done

[[ $failed -eq 0 ]] || exit 1
echo "PASS power rules: no macro enabled at reset and the lane clock stopped in IDLE, ARMED and RECEIVE in ${#runs[@]} runs"
