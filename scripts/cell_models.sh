#!/usr/bin/env bash
set -euo pipefail

output=${1:?usage: cell_models.sh FOLDER}
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=("$source_dir"/asap7sc7p5t_*.v "$source_dir"/empty.v)
for model in "${models[@]}"; do
  [[ -f $model ]] || { echo "cell_models.sh: $model is missing" >&2; exit 1; }
done
mkdir -p "$output"

# The kit ships RVT models only, and the LVT and SLVT cells have the same function. The flop and latch
# outputs get 10 ps of delay, because the models have none and a zero-delay clock tree would otherwise
# let a register see its neighbour's new value on the same edge.
for flavour in R L SL; do
  for model in "${models[@]}"; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
      "$model" > "$output/$(basename "$model" .v)_${flavour}.v"
  done
done
grep -q 'buf #0.01 (QN, int_fwire_IQN)' "$output"/asap7sc7p5t_SEQ_*_SL.v || {
  echo "cell_models.sh: the register outputs were not found in the kit's models" >&2
  exit 1
}
