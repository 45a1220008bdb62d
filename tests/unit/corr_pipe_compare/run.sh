#!/bin/sh
# usage: tests/unit/corr_pipe_compare/run.sh [BUILD_DIR] [mutant]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build}/unit/corr_pipe_compare
edit=""
if [ "${2:-}" = mutant ]; then
  out=$out/mutant
  edit="s/(issuing \&\& position == 8'd128)/(issuing \&\& position == 8'd127)/"
fi
exec "$root/tests/unit/compare.sh" corr_pipe corr_pipe_compare_tb "$out" rtl/corr_pipe.sv "$edit" \
  rtl/ulc_tables_pkg.sv rtl/ulc_clock_gate.sv rtl/ulc_ram_256x32.sv rtl/zc_gen.sv rtl/cmul_root.sv \
  rtl/fft_twiddle.sv rtl/fft_stage.sv rtl/fft_sdf.sv rtl/peak_search.sv rtl/corr_pipe.sv \
  tests/unit/peak_search/peak_search_a94c277.sv tests/unit/corr_pipe_compare/corr_pipe_a94c277.sv \
  tests/unit/corr_pipe_compare/corr_pipe_compare_tb.sv
