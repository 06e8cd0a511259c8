#!/usr/bin/env bash
# SIM is the simulator command: verilator, or one that compiles and runs at
# once and takes -f, --top, -G, --timescale and plusargs.
# usage: SIM=... tests/unit/fec_decoder/run.sh [seed ...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${WORK_DIR:-$root/build/dec/unit}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
top=tb_fec_decoder
widths=(32 64)

if [ -z "${SIM:-}" ]; then
  echo "SIM is not set"
  echo "0 passed, 1 failed"
  exit 1
fi

seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2)
fi

mkdir -p "$build"
files=$build/files.f
cat > "$files" <<LIST
$root/rtl/fec/fec_gf_pkg.sv
$root/rtl/fec/fec_syndrome.sv
$root/rtl/fec/fec_locator.sv
$root/rtl/fec/fec_search.sv
$root/rtl/common/clock_gate.sv
$root/rtl/fec/fec_correct.sv
-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
$here/tb_fec_decoder.sv
LIST

read -r -a sim <<< "$SIM"
total_passed=0
total_failed=0

for width in "${widths[@]}"; do
  if [ "$(basename "${sim[0]}")" = verilator ]; then
    if ! "${sim[@]}" --binary --timing --timescale 1ps/1ps -Wno-fatal --build-jobs 4 \
        -f "$files" --top-module $top -GSEARCH_WIDTH=$width -Mdir "$build/obj$width" \
        > "$build/build$width.log" 2>&1; then
      tail -20 "$build/build$width.log"
      echo "width $width: build failed"
      total_failed=$((total_failed + 1))
      continue
    fi
  fi

  for seed in "${seeds[@]}"; do
    log=$build/width${width}_seed$seed.log
    if [ "$(basename "${sim[0]}")" = verilator ]; then
      "$build/obj$width/V$top" +seed=$seed > "$log" 2>&1
    else
      "${sim[@]}" --timescale 1ps/1ps -f "$files" --top $top -G SEARCH_WIDTH=$width +seed=$seed > "$log" 2>&1
    fi
    status=$?
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$summary" ]; then
      echo "width $width seed $seed: no result (exit $status)"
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
    echo "width $width seed $seed: $summary"
    grep -E '^(three or four|training codewords|FAIL)' "$log" | head -6
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
  done
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
