#!/bin/bash
# usage: tools/sim/poppy_check.sh FILELIST TOP [PLUSARGS..]
# as poppy.sh, with simulation and build threads capped at SIM_THREADS
set -euo pipefail

threads=${SIM_THREADS:-4}
exec "$(dirname "$0")/poppy.sh" "$1" "$2" --threads "$threads" --build-threads "$threads" "${@:3}"
