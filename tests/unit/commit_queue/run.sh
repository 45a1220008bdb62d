#!/bin/bash
# usage: tests/unit/commit_queue/run.sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/commit_queue
out=${BUILD_DIR:-$root/build}/unit/commit_queue
bench=commit_queue_tb
mkdir -p "$out"
cd "$root" || exit 1

# the simulator through the project's make include, two minutes at most
simulate() {
  local files=$1 log=$2
  timeout 120 make -s --no-print-directory -f tools/tools.mk -f - run \
    TOP="$bench" FILES="$files" ARGS="" > "$log" 2>&1 <<'MAKE'
run:
	$(call simulate,$(TOP),$(FILES),$(ARGS))
MAKE
}

status=0
simulate "rtl/ulc_clock_gate.sv rtl/commit_queue.sv $here/$bench.sv" "$out/$bench.log"
if grep -q "^PASS $bench" "$out/$bench.log" && ! grep -q "^ERROR" "$out/$bench.log"; then
  echo "pass commit_queue: $(grep 'directed checks passed' "$out/$bench.log")"
else
  echo "FAIL commit_queue: see $out/$bench.log"
  grep -m 5 "^ERROR" "$out/$bench.log"
  status=1
fi

# fault NAME EDIT CHECKS: a copy of the queue with one fault, each named check failing
faults=0
fault() {
  faults=$((faults + 1))
  local scratch=$out/$1 missed="" check
  rm -rf "$scratch"
  mkdir -p "$scratch"
  sed -e "$2" rtl/commit_queue.sv > "$scratch/commit_queue.sv"
  if cmp -s rtl/commit_queue.sv "$scratch/commit_queue.sv"; then
    echo "FAIL commit_queue: the fault $1 changes nothing"
    status=1
    return
  fi
  simulate "rtl/ulc_clock_gate.sv $scratch/commit_queue.sv $here/$bench.sv" "$scratch.log"
  for check in $3; do
    grep -q "^ERROR check $check:" "$scratch.log" || missed="$missed $check"
  done
  if [ -n "$missed" ]; then
    echo "FAIL commit_queue: the fault $1 passes the check$missed, see $scratch.log"
    status=1
  else
    echo "pass commit_queue: the fault $1 fails the checks $3"
  fi
}

fault room_two "s/assign room = count != 2'd3;/assign room = count < 2'd2;/" "room"
fault third_from_slot "s/    next_payload\[2\] = payload_q;/    next_payload[2] = slot_payload[1];/" "capacity"
fault later_survives "s/survivors = (count != 2'd1 \&\& earlier\[1\]) ? 2'd2 : 2'd1;/survivors = (count != 2'd1) ? 2'd2 : 2'd1;/" "replaced"
fault same_survives "s/earlier\[index\] = 5'(slot_tag\[index\] - load_base) < load_distance;/earlier[index] = 5'(slot_tag[index] - load_base) <= load_distance;/" "replaced"
# a load compared by its plain number, then from 8 before while the top has sent none
fault load_plain "s/assign load_base = opened_seen ? open_seen_tag : first_tag_q ^ 5'h10;/assign load_base = opened_seen ? 5'd0 : first_tag_q ^ 5'h10;/" "replaced_count"
fault load_unknown_8 "s/assign load_base = opened_seen ? open_seen_tag : first_tag_q ^ 5'h10;/assign load_base = opened_seen ? open_seen_tag : first_tag_q ^ 5'h08;/" "replaced_count"
# a load counted from the number sampled with it
fault load_after_number "s/assign load_base = opened_seen ? open_seen_tag : first_tag_q ^ 5'h10;/assign load_base = opened_q ? open_tag_q : first_tag_q ^ 5'h10;/" "same_edge"
fault due_run_one "s/due_run = 2'd3;/due_run = 2'd1;/; s/due_run = 2'd2;/due_run = 2'd1;/" "due_runs"
# only a leading run of due commits taken, which before the top's first number misses a later commit due alone
fault due_leading "s/    if (due\[2\]) begin/    if (due[2] \&\& due[1] \&\& due[0]) begin/; s/    end else if (due\[1\]) begin/    end else if (due[1] \&\& due[0]) begin/" "due_alone"
fault due_plain "s/due_base\[index\] = opened_seen ? open_seen_tag :/due_base[index] = opened_seen ? 5'd0 :/" "due_wrap"
# the rule of release 1.3.2: a number 16 to 31 ahead not taken for a reopened tag
fault distance_15 "s/due\[index\] = 2'(index) < next_count \&\& /due[index] = 2'(index) < next_count \&\& 5'(open_tag_q - due_base[index]) < 5'd16 \&\& /" "due_wrap"
fault due_unknown_8 "s/: next_tag\[index\] ^ 5'h10;/: next_tag[index] ^ 5'h08;/" "due_unknown"
# a number that makes due only the commits that waited before the edge, as if it came first
fault number_first "s/due\[index\] = 2'(index) < next_count \&\& /due[index] = 2'(index) < count \&\& /" "same_edge"
fault no_opening "s/assign opening = !started \&\& cfg_valid_q;/assign opening = 1'b0;/" "opening"
fault started_early "s/      started <= started || cfg_valid_q;/      started <= 1'b1;/" "opening"
fault copy_every_edge "s/    .enable      (copy_enable),/    .enable      (1'b1),/" "copy"
fault half_edge_late "s/assign half_edge = !copy_enable;/assign half_edge = half_seen != half_toggle;/" "copy"

if [ $status -eq 0 ]; then
  echo "pass commit_queue: eleven directed checks and $faults faults"
fi
exit $status
