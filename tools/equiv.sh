#!/bin/bash
# usage: tools/equiv.sh TOP NETLIST STAGES WORKDIR CLOCKS -- RTL_FILES..
# proves NETLIST (synthesized, or placed with scan stitched) equal to the RTL
# in functional mode
set -euo pipefail

top=$1
netlist=$(readlink -f "$2")
stages=$(readlink -f "$3")
work=$4
clocks=$5
shift 6
root=$(pwd)
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM

# every flavour, since repair in the layout may use any
libs=()
for vt in RVT LVT SLVT; do
  libs+=($libdir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*)
done
libs+=($SYNTH_MACRO_LIBS)
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(echo $clocks | sed 's/ /, /g')

# the checker refuses paths through links and inputs beside its job
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# a copy of a netlist without the scan outputs, which the RTL ties off
without_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(';')
head = re.sub(r',\s*scan_out\b', '', head)
body = re.sub(r'^(\s*)output(\s+\[[^\]]*\])?\s+scan_out;', r'\1wire\2 scan_out;', body, count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + sep + body)
PY
}

# reference, netlist and the synthesis stages as hints
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
rtl=()
for file in "$@"; do
  rtl+=("$root/$file")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"
without_scan_out "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'check.log'
YAML

cd "$work"
eqcheck --config job.yaml
