#!/bin/bash
# Equivalence of a netlist with the RTL
# Usage: tools/equiv.sh NETLIST WORK_DIR LANES STAGES_DIR
# DESIGN names the design description of a patched copy, and WGC_LINE_PIXELS the line width, where the level has them.
set -euo pipefail
netlist=$(realpath "$1")
work=$2
lanes=$3
stages=$(realpath "$4")
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
design=${DESIGN:-design.json}

# Take the memories and the define of the line width
defines=""
[ -n "${WGC_LINE_PIXELS:-}" ] && defines="-D WGC_LINE_PIXELS=$WGC_LINE_PIXELS"
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(for memory in ${WGC_MEMORIES:-RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}; do
    echo $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib; done)"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Start from an empty folder, inputs one folder below
echo "equiv: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"
for file in $files; do cp "$file" "$work/in/"; done
cp -r "$stages" "$work/in/stages"

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: writing the reference"
cd "$work"
gatesyn ref --top wgc $(for lib in $libs; do echo --lib $lib; done) -G LANES=$lanes $defines \
    --remove-port scan_out -o in/ref.v --findings in/findings.txt \
    $(for file in $files; do echo in/$(basename $file); done) > ref.log 2>&1
grep -q "^stop" in/findings.txt && { echo "equiv: the reference was refused"; exit 1; }

# Turn the netlist's scan outputs into inner wires
python3 "$root/scripts/drop_output.py" "$netlist" scan_out in/net.v

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'wgc'
verilog_design2_top: 'wgc'
liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
report_json: report.json
log_file: equiv.log
budget_wall_s: 1200
threads: 8
JOB

# Prove; only exit 0 passes
echo "equiv: proving $(basename $netlist) against the RTL"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep "Verdict" run.log | tail -1
if [ $status -ne 0 ]; then
    echo "equiv: FAIL (exit $status)"
    exit 1
fi
echo "equiv: PASS"
