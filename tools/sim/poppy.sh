#!/bin/bash
# usage: tools/sim/poppy.sh FILELIST TOP [PLUSARGS..]
# the kit's cells and the macro models are added as libraries
set -euo pipefail

files=$1
top=$2
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)

libraries=()
for model in "$root"/models/*.sv "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  libraries+=(-v "$model")
done

exec poppy sim --timescale 1ns/1ps "${libraries[@]}" -f "$files" --top "$top" "$@"
