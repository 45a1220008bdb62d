#!/bin/bash
# usage: tests/unit/lockstep/run.sh [BENCH...], with RTL_DIR for another copy of rtl/
set -u
cd "$(dirname "$0")/../../.."
here=tests/unit/lockstep
rtl=${RTL_DIR:-rtl}
seed=${SEED:-7}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=${BUILD_DIR:-build}/unit/lockstep
mkdir -p "$out"

# the unit from rtl/ beside its earlier copy
earlier_tables="$here/ulc_tables_earlier_pkg.sv"
earlier_gate="$here/ulc_clock_gate_earlier.sv"
declare -A files
files[fft_twiddle]="$rtl/ulc_tables_pkg.sv $rtl/fft_twiddle.sv $earlier_tables $here/fft_twiddle_earlier.sv"
files[cmul_root]="$rtl/ulc_tables_pkg.sv $rtl/cmul_root.sv $earlier_tables $here/cmul_root_earlier.sv"
files[zc_gen]="$rtl/ulc_tables_pkg.sv $rtl/zc_gen.sv $earlier_tables $here/zc_gen_earlier.sv"
files[combiner]="$rtl/ulc_clock_gate.sv $rtl/combiner.sv $earlier_gate $here/combiner_earlier.sv"
files[occ_tracker]="$rtl/ulc_clock_gate.sv $rtl/occ_tracker.sv $earlier_gate $here/occ_tracker_earlier.sv"
files[occ_tracker_ready]=${files[occ_tracker]}

# The tracker of release 1.1 scales a set in steps of its own, so its weight
# outputs differ from the earlier RTL's while a set is formed, where no
# readout reads them. The strict run stays as a listed difference; it is
# reported and does not fail the script, and occ_tracker_ready compares the
# weights while a set is ready.
declare -A listed
listed[occ_tracker]="weights differ while a set is scaled (run record R24)"
declare -A plusargs
plusargs[occ_tracker_ready]="+ready_only"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(fft_twiddle cmul_root zc_gen combiner occ_tracker occ_tracker_ready)
fi

failed=0
for bench in "${benches[@]}"; do
  if [ -z "${files[$bench]+set}" ]; then
    echo "FAIL $bench: no such bench"
    failed=1
    continue
  fi
  top=${bench%_ready}_lockstep_tb
  log=$out/$bench.log
  rm -rf "$out/$bench"
  if ! verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
      --top-module "$top" -Mdir "$out/$bench" -o sim \
      ${files[$bench]} "$here/$top.sv" \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$log" 2>&1; then
    echo "FAIL $bench: build, see $log"
    failed=1
    continue
  fi

  # registers start from random values, so nothing passes on a lucky start
  if timeout 280 "$out/$bench/sim" +verilator+rand+reset+2 "+verilator+seed+$seed" ${plusargs[$bench]:-} >> "$log" 2>&1 \
      && grep -q "^PASS $top" "$log"; then
    echo "pass $bench: $(grep "^PASS $top" "$log" | sed 's/^[^:]*: //')"
  elif [ -n "${listed[$bench]+set}" ]; then
    echo "listed $bench: fails as listed, ${listed[$bench]}; see $log"
    grep -m 2 "ERROR" "$log"
  else
    echo "FAIL $bench: see $log"
    grep -m 5 "ERROR" "$log"
    failed=1
  fi
done
exit $failed
