#!/usr/bin/env bash
# usage: tools/equivalence.sh TOP NETLIST "SOURCES" "PARAMETERS" STAGES
set -euo pipefail

top=$1
netlist=$2
sources=$3
parameters=$4
stages=$5

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
           "$sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
           "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

# the checker refuses paths through links and inputs in its own folder
root=$(pwd)
work=$(realpath -m build/flow)/equivalence
rm -rf "$work"
mkdir -p "$work/in"

lib_flags=()
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$library")
done
parameter_flags=()
for assignment in $parameters; do
    parameter_flags+=(-G "$assignment")
done

# scan outputs come from the stitch, so they leave both sides; the RTL ties them low
# shellcheck disable=SC2086
gatesyn ref --top "$top" "${lib_flags[@]}" "${parameter_flags[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" $sources
python3 - "$root/$netlist" "$work/in/netlist.v" "$top" <<'EOF'
import re
import sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"equivalence: scan_out declared {count} times in {source}")
open(target, "w").write(text)
EOF
cp -r "$root/$stages" "$work/in/stages"

quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, pclk]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 1500
threads: 4
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -20 run.log
case $status in
    0) echo "equivalence: netlist equals the RTL" ;;
    1) echo "equivalence: netlist differs from the RTL"; exit 1 ;;
    *) echo "equivalence: no answer (exit $status)"; exit 1 ;;
esac
