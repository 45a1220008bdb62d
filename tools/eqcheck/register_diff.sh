#!/bin/sh
# register_diff.sh GOLDEN CANDIDATE REGISTERS WORK_DIR
# Proves two flat netlists of ulc_remote equal register by register, except
# for the data inputs of the registers that REGISTERS names. SCAN_MODES=both
# (the default) leaves scan_en free, functional holds it at 0.
# EQUIV_BUDGET_S bounds the wall time and EQUIV_THREADS the threads.
set -eu
checker=${EQUIV:-eqcheck}
golden=$1
candidate=$2
registers=$3
work=$4
scan_modes=${SCAN_MODES:-both}
budget=${EQUIV_BUDGET_S:-1800}
threads=${EQUIV_THREADS:-2}
here=$(cd "$(dirname "$0")/../.." && pwd)

for file in "$golden" "$candidate" "$registers"; do
    if [ ! -f "$file" ]; then
        echo "register diff: $file is missing"
        echo "register diff: FAIL"
        exit 1
    fi
done
case $scan_modes in
    both) constants="{}" ;;
    functional) constants="{scan_en: 0}" ;;
    *) echo "register diff: SCAN_MODES is both or functional, not $scan_modes"; exit 1 ;;
esac

# eqcheck refuses links in its paths and inputs in its own folder, so it runs
# in the real folder with the inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# The named registers keep every pin but the data input, which is tied to 0
# in both netlists, so that their next state is the only thing let off.
for side in golden candidate; do
    eval netlist=\$$side
    python3 "$here/scripts/tie_register_data.py" --registers "$registers" --netlist "$netlist" \
        --out "$work/in/$side.v" --list "$work/$side.registers" --stores "$work/$side.stores" \
        || { echo "register diff: FAIL"; exit 1; }
done
# The checker pairs a register that it cannot pair by name by its behaviour,
# so both netlists are held to one set of names here. The named registers
# are then the same on both sides.
if ! cmp -s "$work/golden.stores" "$work/candidate.stores"; then
    echo "register diff: the netlists have different registers, clock gates or memories"
    diff "$work/golden.stores" "$work/candidate.stores" | grep '^[<>]' | head -20
    echo "register diff: FAIL"
    exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cat > "$work/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'ulc_remote'
verilog_design2_top: 'ulc_remote'
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib']
registers: paired
clock: [clk_core, clk_half, clk_quarter]
control_rule: off
constants: $constants
threads: $threads
budget_wall_s: $budget
max_reported_differences: 64
report_json: report.json
log_file: eqcheck.log
EOF

# The outer limit catches a run that overshoots its own budget.
cd "$work"
status=0
start=$(date +%s)
timeout $((budget + 120)) $checker --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
excluded=$(wc -l < golden.registers)
python3 - "$status" "$excluded" "$seconds" "$scan_modes" <<'EOF'
import json
import sys

status, excluded, seconds = (int(value) for value in sys.argv[1:4])
scan_modes = sys.argv[4]
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    report = {}
comparison = report.get("comparison", {})
compared = comparison.get("compare_points_compared", 0)
differences = comparison.get("differences", [])
failed = comparison.get("differences_found", 0)
points = {}
for design in report.get("designs", []):
    for key in ("one_sided", "open", "broken", "agreed_open"):
        points[key] = points.get(key, 0) + design.get("compare_points", {}).get(key, 0)
    for key, count in design.get("compare_points", {}).get("skipped", {}).items():
        points["skipped " + key] = points.get("skipped " + key, 0) + count
undecided = report.get("diagnosis", {}).get("undecided", 0) + points.get("open", 0) + points.get("agreed_open", 0)
unmatched = points.get("one_sided", 0) + points.get("broken", 0) + sum(
    count for key, count in points.items() if key.startswith("skipped "))
passed = (status == 0 and report.get("verdict") == "EQUIVALENT" and failed == 0
          and undecided == 0 and unmatched == 0 and compared > 0)

# Without a complete proof no point counts as proved, and every point that
# was not seen to differ counts as undecided.
if passed:
    proved = compared - excluded
else:
    proved = 0
    undecided = max(compared - excluded - failed, undecided, 0 if failed else 1)
print(f"register diff: scan_en {'free' if scan_modes == 'both' else 'held at 0'}, {seconds} s, checker exit {status}")
print(f"register diff: {proved} points proved, {excluded} excluded by name, "
      f"{failed} failed, {undecided} undecided, {unmatched} unmatched")
for difference in differences:
    print(f"  differs: {difference.get('golden')}")
if not passed and report.get("why"):
    print(f"  {report['why']}")
if not report:
    print("  the checker wrote no report, see run.log")
print("register diff: " + ("PASS" if passed else "FAIL"))
sys.exit(0 if passed else 1)
EOF
