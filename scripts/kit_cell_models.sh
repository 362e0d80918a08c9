#!/bin/bash
# usage: kit_cell_models.sh OUTPUT
set -o pipefail
output=$1
source_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020
  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty)

if [ -z "$output" ]; then
  echo "FAIL kit cell models: no output file given"
  exit 1
fi
for model in "${models[@]}"; do
  if [ ! -f "$source_dir/$model.v" ]; then
    echo "FAIL kit cell models: $source_dir/$model.v missing"
    exit 1
  fi
done

# the kit ships the R flavour only. the L and SL cells share its function, so their modules are renamed copies.
# a precision of 1 ps replaces the kit's 10 ps, so that annotated delays are not rounded.
mkdir -p "$(dirname "$output")"
rm -f "$output"
for flavour in R L SL; do
  for model in "${models[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's|`timescale 1ns/10ps|`timescale 1ns/1ps|' \
      "$source_dir/$model.v" >> "$output" || exit 1
  done
done
echo "kit cell models: $(grep -c '^module' "$output") modules in $output"
