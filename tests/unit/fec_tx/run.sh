#!/bin/sh
# SIM compiles and runs the bench from a file list, for example a command
# that takes -f, --top and plusargs. Where SIM only builds, SIM_RUN names the
# program it leaves, which is then run with the plusargs.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK_DIR:-$root/build/tx/unit}
seed=${SEED:-1}

if [ -z "${SIM:-}" ]; then
  echo "set SIM to the simulator command" >&2
  exit 2
fi

mkdir -p "$work"
cat >"$work/files.f" <<LIST
$root/rtl/fec/fec_gf_pkg.sv
$root/rtl/fec/fec_tx_crc.sv
$root/rtl/fec/fec_rs_enc.sv
$root/rtl/fec/fec_tx_lanes.sv
$here/fec_tx_tb.sv
LIST

log=$work/fec_tx.log
if [ -n "${SIM_RUN:-}" ]; then
  $SIM -f "$work/files.f" --top fec_tx_tb >"$log" 2>&1 && $SIM_RUN +seed="$seed" >>"$log" 2>&1
else
  $SIM -f "$work/files.f" --top fec_tx_tb +seed="$seed" >"$log" 2>&1
fi
status=$?
cat "$log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed (no result from the simulator, exit $status)"
  exit 1
fi
failed=$(echo "$summary" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed.*/\1/')
echo "$summary"
if [ "$failed" -ne 0 ] || [ "$status" -ne 0 ]; then
  exit 1
fi
exit 0
