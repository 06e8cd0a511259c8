#!/bin/bash
# usage: tools/sim/poppy_random.sh FILELIST TOP MODULE SEED [PLUSARGS..]
# as poppy_check.sh, with every register and memory of MODULE drawn from SEED
# in two states at time zero
set -euo pipefail

module=$3
seed=$4
exec "$(dirname "$0")/poppy_check.sh" "$1" "$2" --two-state=random:"$seed" --two-state-module "$module" \
  --seed "$seed" "${@:5}"
