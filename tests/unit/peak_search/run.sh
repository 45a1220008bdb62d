#!/bin/sh
# usage: tests/unit/peak_search/run.sh [BUILD_DIR] [mutant]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build}/unit/peak_search
edit=""
if [ "${2:-}" = mutant ]; then
  out=$out/mutant
  edit="s/power > open_power/power >= open_power/"
fi
exec "$root/tests/unit/compare.sh" peak_search peak_search_tb "$out" rtl/peak_search.sv "$edit" \
  rtl/ulc_tables_pkg.sv rtl/ulc_clock_gate.sv rtl/peak_search.sv tests/unit/peak_search/peak_search_a94c277.sv \
  tests/unit/peak_search/peak_search_tb.sv
