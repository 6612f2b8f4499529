#!/bin/bash
# Equivalence of two netlists of the layout
# Usage: tools/equiv_netlists.sh GOLDEN CANDIDATE WORK_DIR
set -euo pipefail
golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(for memory in ${WGC_MEMORIES:-RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}; do
    echo $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib; done)"

# Start from an empty folder, inputs one folder below
echo "equiv_netlists: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
cd "$work"

cat > job.yaml <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: 'wgc'
verilog_design2_top: 'wgc'
liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
report_json: report.json
log_file: equiv.log
budget_wall_s: 1200
threads: 8
JOB

# Prove; only exit 0 passes
echo "equiv_netlists: proving $(basename $candidate) against $(basename $golden)"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep "Verdict" run.log | tail -1
if [ $status -ne 0 ]; then
    echo "equiv_netlists: FAIL (exit $status)"
    exit 1
fi
echo "equiv_netlists: PASS"
