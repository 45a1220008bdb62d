#!/bin/sh
# usage: tests/unit/bin_writer/run.sh [BUILD_DIR] [mutant]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build}/unit/bin_writer
edit=""
if [ "${2:-}" = mutant ]; then
  out=$out/mutant
  edit="s/head_sel != 1'(b)/head_sel == 1'(b)/"
fi
exec "$root/tests/unit/compare.sh" bin_writer bin_writer_tb "$out" rtl/bin_writer.sv "$edit" \
  rtl/ulc_clock_gate.sv rtl/bin_writer.sv tests/unit/bin_writer/bin_writer_a94c277.sv \
  tests/unit/bin_writer/bin_writer_tb.sv
