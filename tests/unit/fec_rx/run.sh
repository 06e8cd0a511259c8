#!/usr/bin/env bash
# SIM is the simulator command, one that compiles and runs a file list with
# -f, --top and plusargs, or verilator, or the name of a hook in tools/sim
# that takes FILELIST TOP PLUSARGS and adds the cell and macro models itself.
# RTL_DIR selects the copy of rtl/ under test.
# usage: SIM=... tests/unit/fec_rx/run.sh [seed ...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK_DIR:-$root/build/rx/unit}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
top=tb_fec_rx
rtl=$(cd "$root" && cd "${RTL_DIR:-rtl}" && pwd) || { echo "0 passed, 1 failed"; exit 1; }

if [ -z "${SIM:-}" ]; then
  echo "set SIM to the simulator command"
  echo "0 passed, 1 failed"
  exit 1
fi

seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5 6 7 8)
fi

read -r -a sim <<< "$SIM"
hook=$root/tools/sim/${sim[0]}.sh
mode=command
if [ "$(basename "${sim[0]}")" = verilator ]; then
  mode=verilator
elif [ ${#sim[@]} -eq 1 ] && [ -x "$hook" ]; then
  mode=hook
fi

mkdir -p "$work"
files=$work/files.f
cat > "$files" <<LIST
$here/tb_fec_rx.sv
$rtl/fec/fec_rx_capture.sv
$rtl/fec/fec_deskew.sv
$rtl/common/clock_mux.sv
$rtl/common/clock_gate.sv
$rtl/common/reset_sync.sv
$rtl/common/sync_bit.sv
$rtl/common/sram_rf64x64.sv
LIST
if [ $mode != hook ]; then
  cat >> "$files" <<LIST
$root/models/fakeregfile_64x64.sv
-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v
-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
LIST
fi

if [ $mode = verilator ]; then
  if ! "${sim[@]}" --binary --timing --timescale 1ns/1ps -Wno-fatal --build-jobs 4 \
      -f "$files" --top-module $top -Mdir "$work/obj" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

total_passed=0
total_failed=0
for seed in "${seeds[@]}"; do
  log=$work/seed$seed.log
  case $mode in
    verilator) "$work/obj/V$top" +seed=$seed > "$log" 2>&1 ;;
    hook) "$hook" "$files" $top +seed=$seed > "$log" 2>&1 ;;
    command) "${sim[@]}" -f "$files" --top $top +seed=$seed > "$log" 2>&1 ;;
  esac
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "seed $seed: no result (exit $status)"
    tail -5 "$log"
    total_failed=$((total_failed + 1))
    continue
  fi
  passed=${summary%% passed*}
  failed=${summary#*, }
  failed=${failed%% failed}
  if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    failed=1
  fi
  echo "seed $seed: $summary"
  grep -E '^FAIL' "$log" | head -5
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
