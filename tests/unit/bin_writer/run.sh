#!/bin/sh
# usage: tests/unit/bin_writer/run.sh [BUILD_DIR] [mutant|threshold]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build}/unit/bin_writer
edit=""
case "${2:-}" in
  mutant)
    out=$out/mutant
    edit="s/head_sel != 1'(b)/head_sel == 1'(b)/"
    ;;
  threshold)
    out=$out/threshold
    edit="s/assign thr_carry = thr_high ? thr_partial : 31'd0;/assign thr_carry = thr_high ? {1'b0, thr_partial[30:1]} : 31'd0;/"
    ;;
esac
exec "$root/tests/unit/compare.sh" bin_writer bin_writer_tb "$out" rtl/bin_writer.sv "$edit" \
  rtl/ulc_clock_gate.sv rtl/bin_writer.sv tests/unit/bin_writer/bin_writer_a94c277.sv \
  tests/unit/bin_writer/bin_writer_tb.sv
