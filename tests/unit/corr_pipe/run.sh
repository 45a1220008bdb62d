#!/bin/sh
# usage: tests/unit/corr_pipe/run.sh [BUILD_DIR] [SEED]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/unit/corr_pipe}
seed=${2:-1}
mkdir -p "$out"

rtl="$root/rtl"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $rtl/ulc_clock_gate.sv $rtl/ulc_tables_pkg.sv $rtl/zc_gen.sv $rtl/cmul_root.sv $rtl/fft_twiddle.sv
  $rtl/fft_stage.sv $rtl/fft_sdf.sv $rtl/peak_search.sv $rtl/corr_pipe.sv $here/corr_pipe_tb.sv"

python3 "$here/corr_vectors.py" --seed "$seed" -o "$out/corr_vectors.hex"

# both memory counts, from a random start state
for mems in 2 4; do
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique \
    --top-module corr_pipe_tb -GMEMS=$mems \
    -Mdir "$out/mems$mems" -o corr_pipe_tb $files > "$out/mems$mems.log" 2>&1 || {
    tail -n 20 "$out/mems$mems.log"
    exit 1
  }
  "$out/mems$mems/corr_pipe_tb" "+vectors=$out/corr_vectors.hex" \
    +verilator+rand+reset+2 "+verilator+seed+$((seed + mems))"
done
