#!/usr/bin/env bash
set -uo pipefail

netlist=${1:?usage: check_fourstate.sh NETLIST CELL_MODELS WORK}
cells=${2:?usage: check_fourstate.sh NETLIST CELL_MODELS WORK}
work=${3:?usage: check_fourstate.sh NETLIST CELL_MODELS WORK}
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL fourstate: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# Icarus 12 leaves the delayed clock and data of the models' timing checks undriven, so every register
# stays unknown.
version=$(iverilog -V 2>&1 | sed -nE '1s/^Icarus Verilog version ([0-9]+).*/\1/p')
[[ ${version:-0} -ge 13 ]] || fail "$(command -v iverilog) is Icarus Verilog ${version:-of unknown version}, not 13 or newer"
[[ -f $netlist ]] || fail "$netlist does not exist"
compgen -G "$cells/*_SL.v" >/dev/null || fail "no cell models in $cells"
mkdir -p "$work"
echo "check_fourstate.sh: $netlist with the kit's cell models and our SRAM models, zero delay, no timing corner"

# COMPILE
iverilog -g2005 -o "$work/fourstate.vvp" -s fourstate_tb \
  "$root/tests/fourstate/fourstate_tb.v" "$root"/tb/models/fakeram_*.v "$cells"/*.v "$netlist" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog could not compile $netlist"; }

# RUN
timeout 900 vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1
status=$?
grep '^FOURSTATE' "$work/run.log"
[[ $status -eq 0 ]] || fail "vvp stopped with status $status (log in $work/run.log)"
grep -q '^FOURSTATE PASS$' "$work/run.log" || fail "$(basename "$netlist") has unknown outputs or did not finish the occasion"
echo "PASS fourstate: $(basename "$netlist") has no unknown control output from reset to the end of an occasion"
