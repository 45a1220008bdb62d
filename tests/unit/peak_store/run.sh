#!/bin/sh
# usage: tests/unit/peak_store/run.sh [BUILD_DIR] [mutant]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build}/unit/peak_store
edit=""
if [ "${2:-}" = mutant ]; then
  out=$out/mutant
  edit="s/first || power > peak_power/first || power >= peak_power/"
fi
exec "$root/tests/unit/compare.sh" peak_store peak_store_tb "$out" rtl/peak_store.sv "$edit" \
  rtl/ulc_clock_gate.sv rtl/peak_store.sv tests/unit/peak_store/peak_store_a94c277.sv \
  tests/unit/peak_store/peak_store_tb.sv
