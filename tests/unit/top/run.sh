#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=${BUILD_DIR:-build}/unit/top
mkdir -p "$out"

declare -A files
files[crg_tb]="rtl/ulc_sync.sv rtl/ulc_clock_mux.sv rtl/ulc_reset_sync.sv rtl/crg.sv"
files[config_tb]="rtl/ulc_sync.sv rtl/ulc_clock_gate.sv rtl/ulc_clock_mux.sv rtl/ulc_reset_sync.sv rtl/crg.sv rtl/apb_regs.sv rtl/cfg_cdc.sv rtl/counter_bank.sv"
files[combine_seq_tb]="rtl/ulc_clock_gate.sv rtl/commit_queue.sv rtl/combine_seq.sv"
files[occ_tracker_tb]="rtl/ulc_clock_gate.sv rtl/occ_tracker.sv"
files[combiner_tb]="rtl/ulc_sync.sv rtl/ulc_clock_gate.sv rtl/ulc_clock_mux.sv rtl/ulc_reset_sync.sv rtl/crg.sv rtl/combiner.sv rtl/egress.sv"
files[rpt_arb_tb]="rtl/ulc_clock_gate.sv rtl/rpt_arb.sv"
files[top_tb]="rtl/ulc_sync.sv rtl/ulc_clock_gate.sv rtl/ulc_clock_mux.sv rtl/ulc_reset_sync.sv rtl/crg.sv rtl/apb_regs.sv rtl/cfg_cdc.sv rtl/counter_bank.sv rtl/commit_queue.sv rtl/combine_seq.sv rtl/occ_tracker.sv rtl/combiner.sv rtl/egress.sv rtl/rpt_arb.sv rtl/huambo_ulc.sv tests/unit/top/remote_model.sv"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(crg_tb config_tb combine_seq_tb occ_tracker_tb combiner_tb rpt_arb_tb top_tb)
fi

failed=0
for bench in "${benches[@]}"; do
  if [ -z "${files[$bench]+set}" ]; then
    echo "FAIL $bench: no such bench"
    failed=1
    continue
  fi
  log=$out/$bench.log
  rm -rf "$out/$bench"
  if ! verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
      --top-module "$bench" -Mdir "$out/$bench" -o sim \
      ${files[$bench]} "tests/unit/top/$bench.sv" \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$log" 2>&1; then
    echo "FAIL $bench: build, see $log"
    failed=1
    continue
  fi
  if timeout 600 "$out/$bench/sim" +verilator+rand+reset+2 +verilator+seed+7 >> "$log" 2>&1 \
      && grep -q "^PASS $bench" "$log"; then
    echo "pass $bench"
  else
    echo "FAIL $bench: see $log"
    grep -m 5 "ERROR" "$log"
    failed=1
  fi
done
exit $failed
