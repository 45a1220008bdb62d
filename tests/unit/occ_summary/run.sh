#!/bin/sh
# usage: tests/unit/occ_summary/run.sh [BUILD_DIR] [mutant]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build}/unit/occ_summary
edit=""
if [ "${2:-}" = mutant ]; then
  out=$out/mutant
  edit="s/(send_prach || send_srs),/(send_prach),/"
fi
exec "$root/tests/unit/compare.sh" occ_summary occ_summary_tb "$out" rtl/occ_summary.sv "$edit" \
  rtl/ulc_clock_gate.sv rtl/occ_summary.sv tests/unit/occ_summary/occ_summary_a94c277.sv \
  tests/unit/occ_summary/occ_summary_tb.sv
