#!/bin/bash
# usage: gate_sim_models.sh FOLDER
# Writes the kit's cell models for gate-level simulation into FOLDER, one file for each threshold voltage, and
# prints their paths.
set -euo pipefail

folder=$1
kit=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}/verilog/stdcell
sources=("$kit"/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v)
for source in "${sources[@]}"; do
  test -r "$source" || { echo "gate_sim_models: cannot read $source" >&2; exit 1; }
done
mkdir -p "$folder"

# The kit ships RVT models only, so LVT and SLVT copies are renamed from them, without a second copy of the
# primitives. Flop and latch outputs get 10 ps of delay, so that a flop late in the zero-delay clock tree cannot
# take the value that a flop early in the tree has just stored, in whatever order a simulator evaluates them.
for flavor in R L SL; do
  target=$folder/asap7sc7p5t_$flavor.v
  cat "${sources[@]}" \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
          -e 's/^\(\s*\)buf (\(Q\|QN\), /\1buf #0.01 (\2, /' \
    | if [ "$flavor" = R ]; then cat; else sed -e '/^primitive/,/^endprimitive/d'; fi \
    > "$target.new"
  mv "$target.new" "$target"
  echo "$target"
done
