#!/usr/bin/env bash
# SIM=verilator is run here, any other simulator through its hook tools/sim/$SIM.sh FILELIST TOP;
# RTL_DIR selects the copy of rtl/ under test, for example a patched one
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$(cd "$root" && cd "${RTL_DIR:-rtl}" && pwd)
common=${COMMON_DIR:-$rtl/common}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=${WORK_DIR:-$(mktemp -d)}
simulator=${SIM:-verilator}
mkdir -p "$work"

{
  echo "+incdir+$here/../common"
  echo "$common/sram_sp256x128.sv"
  echo "$common/clock_gate.sv"
  echo "$common/reset_sync.sv"
  ls "$rtl"/d2d/*.sv
  echo "$here/fakeram_256x128_model.sv"
  echo "$here/d2d_tb_pkg.sv"
  echo "$here/lulua_fec_loopback.sv"
  echo "$here/tb_d2d.sv"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
} > "$work/files.f"

status=0
case "$simulator" in
  verilator)
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb -Mdir "$work/obj" -j 4 -f "$work/files.f" > "$work/build.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ]; then
      tail -n 30 "$work/build.log"
    else
      "$work/obj/Vtb" 2>&1 | tee "$work/run.log" || status=$?
    fi
    ;;
  *)
    hook="$root/tools/sim/$simulator.sh"
    if [ -x "$hook" ]; then
      "$hook" "$work/files.f" tb 2>&1 | tee "$work/run.log" || status=$?
    else
      echo "no hook for the simulator $simulator ($hook)"
      status=1
    fi
    ;;
esac

if [ "$status" -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$' "$work/run.log" 2>/dev/null; then
  grep -Eq ' passed, [0-9]+ failed$' "$work/run.log" 2>/dev/null || echo "0 passed, 1 failed"
  exit 1
fi
