#!/bin/bash
# usage: tests/unit/area/run.sh [BENCH...], with SEEDS="1 2 3" by default
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/area
out=${BUILD_DIR:-$root/build}/unit/area
mkdir -p "$out"
cd "$root" || exit 1

# the simulator through the project's make include
simulate() {
  local top=$1 files=$2 args=$3
  make -s --no-print-directory -f tools/tools.mk -f - run \
    TOP="$top" FILES="$files" ARGS="$args" <<'EOF'
run:
	$(call simulate,$(TOP),$(FILES),$(ARGS))
EOF
}

declare -A unit sources mutants
unit[combiner_lockstep_tb]=rtl/combiner.sv
sources[combiner_lockstep_tb]="rtl/ulc_clock_gate.sv $here/combiner_a94c277.sv"
mutants[combiner_lockstep_tb]="s/factor_sum\[remote\] <= 17'(\$signed(antenna_weight_i\[remote\])) + 17'(\$signed(antenna_weight_q\[remote\]));/factor_sum[remote] <= 17'(signed'(16'(antenna_weight_i[remote] + antenna_weight_q[remote])));/
s/weight_q\[set\]\[remote\]\[!valid\[2\]\]/weight_q[set][remote][valid[2]]/
s/round_real\[0\] <= first_real;/round_real[0] <= round_saturate(total_real);/"

unit[occ_tracker_lockstep_tb]=rtl/occ_tracker.sv
sources[occ_tracker_lockstep_tb]="rtl/ulc_clock_gate.sv $here/occ_tracker_a94c277.sv"
# the third is the sign-off mutant of the pick that the testbench cannot reach (run record R24)
mutants[occ_tracker_lockstep_tb]="s/{1'b0, quotient\[15:0\]}/{1'b0, quotient[15:1], 1'b0}/
s/divide_second >= {2'b00, root}/divide_second > {2'b00, root}/
s/if (found_hit\[remote\] == 2'b11) begin/if (found_hit[remote] != 2'b11) begin/"

unit[combine_seq_lockstep_tb]=rtl/combine_seq.sv
sources[combine_seq_lockstep_tb]="rtl/ulc_clock_gate.sv rtl/commit_queue.sv $here/combine_seq_a94c277.sv"
mutants[combine_seq_lockstep_tb]="s/^    handover_keep <= window_keep\[close_index\];/    handover_keep <= window_keep[write_index];/
s/(open_window \&\& free_index == 2'(index))/(open_window \&\& hit_index == 2'(index))/
s/^    if (open_window) begin$/    if (take_block) begin/
s/assign keep_write = half_edge \&\& keep_wait == 2'd2;/assign keep_write = half_edge \&\& keep_wait != 2'd0;/"

unit[config_lockstep_tb]="rtl/cfg_cdc.sv rtl/rpt_arb.sv"
sources[config_lockstep_tb]="rtl/ulc_sync.sv rtl/ulc_clock_gate.sv $here/cfg_cdc_a94c277.sv $here/rpt_arb_a94c277.sv"
mutants[config_lockstep_tb]="s/^    spare_data <= take_data;/    spare_data <= {take_data[47:1], 1'b0};/
s/    .enable      (commit_start),/    .enable      (commit_start \&\& !has_commit),/
s/assign config_loaded = loaded_seen || loaded_hold;/assign config_loaded = loaded_seen;/
s/assign load = request_core \&\& !ack \&\& load_room;/assign load = request_core \&\& !ack;/
s/      ack <= request_core;/      ack <= request_core \&\& load_room;/"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(combiner_lockstep_tb occ_tracker_lockstep_tb combine_seq_lockstep_tb config_lockstep_tb)
fi

failed=0
for bench in "${benches[@]}"; do
  if [ -z "${unit[$bench]+set}" ]; then
    echo "FAIL $bench: no such bench"
    failed=1
    continue
  fi

  for seed in ${SEEDS:-1 2 3}; do
    log=$out/$bench.seed$seed.log
    simulate "$bench" "${sources[$bench]} ${unit[$bench]} $here/$bench.sv" "+seed=$seed" > "$log" 2>&1
    if grep -q "^PASS $bench" "$log"; then
      echo "pass $bench seed $seed: $(grep -m 1 'compared' "$log")"
    else
      echo "FAIL $bench seed $seed: see $log"
      grep -m 5 "ERROR" "$log"
      failed=1
    fi
  done

  # every mutant must be caught
  number=0
  while IFS= read -r mutation; do
    [ -n "$mutation" ] || continue
    number=$((number + 1))
    scratch=$out/$bench.mutant$number
    rm -rf "$scratch"
    mkdir -p "$scratch"
    mutated=""
    changed=0
    for file in ${unit[$bench]}; do
      sed "$mutation" "$file" > "$scratch/$(basename "$file")"
      cmp -s "$file" "$scratch/$(basename "$file")" || changed=1
      mutated="$mutated $scratch/$(basename "$file")"
    done
    if [ $changed -eq 0 ]; then
      echo "FAIL $bench mutant $number: the mutation matches nothing"
      failed=1
      continue
    fi
    simulate "$bench" "${sources[$bench]} $mutated $here/$bench.sv" "" > "$scratch.log" 2>&1
    if grep -q "^FAIL $bench" "$scratch.log"; then
      echo "pass $bench mutant $number: caught, $(grep -m 1 '^ERROR' "$scratch.log")"
    else
      echo "FAIL $bench mutant $number: not caught, see $scratch.log"
      failed=1
    fi
  done <<< "${mutants[$bench]}"
done
exit $failed
