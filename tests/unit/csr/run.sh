#!/usr/bin/env bash
# SIM=verilator is run here, any other simulator through its hook tools/sim/$SIM.sh FILELIST TOP;
# RTL_DIR selects the copy of rtl/ under test, for example a patched one
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=${WORK_DIR:-$(mktemp -d)}
simulator=${SIM:-verilator}
mkdir -p "$work"
rm -f "$work/run.log"

# release 1.1 adds the byte counter and its input count_bytes, release 1.3 the CTRL
# fields hold_counters and clear_counters
csr=$(cd "$root" && cd "${RTL_DIR:-rtl}" 2>/dev/null && pwd)/d2d/d2d_csr.sv || true
if [ ! -f "$csr" ]; then
  echo "no register block in ${RTL_DIR:-rtl}"
  echo "0 passed, 1 failed"
  exit 1
fi
defines=()
if grep -Eq '^\s*input\s+logic\s+\[3:0\]\s+count_bytes\b' "$csr"; then
  release=1.1
  defines+=(+define+CSR_BYTE_COUNTER)
else
  release=1.0
fi
if grep -Eq '\bhold_counters\b' "$csr"; then
  if [ "$release" != 1.1 ]; then
    echo "register block $csr has hold_counters but no byte counter"
    echo "0 passed, 1 failed"
    exit 1
  fi
  release=1.3
  defines+=(+define+CSR_CTRL_COUNTERS)
fi
echo "register block $csr, release $release"

# the axi clock, its phase and the axi domain's reset come from the top's clock and reset
# block, so that the bench sees the divider's phase pulse at each edge of the axi reset
rtl=$(dirname "$(dirname "$csr")")
for file in common/reset_sync.sv common/clock_gate.sv d2d/d2d_clkrst.sv; do
  if [ ! -f "$rtl/$file" ]; then
    echo "no $file in $rtl"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

{
  for define in "${defines[@]}"; do
    echo "$define"
  done
  echo "+incdir+$here/../common"
  echo "$rtl/common/reset_sync.sv"
  echo "$rtl/common/clock_gate.sv"
  echo "$rtl/d2d/d2d_clkrst.sv"
  echo "$csr"
  echo "$here/tb_csr.sv"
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
      "$work/obj/Vtb" +verilator+quiet 2>&1 | tee "$work/run.log" || status=$?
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

# the last line is the count, and a run that ends badly counts as a failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" 2>/dev/null | tail -n 1) || true
passed=0
failed=1
if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  passed=${BASH_REMATCH[1]}
  failed=${BASH_REMATCH[2]}
fi
if [ "$status" -ne 0 ]; then
  echo "simulator exit $status"
  [ "$failed" -gt 0 ] || failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
