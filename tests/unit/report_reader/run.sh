#!/bin/sh
# usage: tests/unit/report_reader/run.sh [BUILD_DIR] [mutant]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build}/unit/report_reader
edit=""
if [ "${2:-}" = mutant ]; then
  out=$out/mutant
  edit="s/push \&\& queue_tail == 2'(e)/push \&\& queue_tail == 2'(e) \&\& rpt_ready/"
fi
exec "$root/tests/unit/compare.sh" report_reader report_reader_tb "$out" rtl/report_reader.sv "$edit" \
  rtl/ulc_clock_gate.sv rtl/report_reader.sv tests/unit/report_reader/report_reader_a94c277.sv \
  tests/unit/report_reader/report_reader_tb.sv
