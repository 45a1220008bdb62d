#!/bin/sh
# usage: tests/unit/bin_writer/run.sh [BUILD_DIR] [mutant|threshold]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-${BUILD_DIR:-$root/build}}/unit/bin_writer
files="rtl/ulc_clock_gate.sv rtl/bin_writer.sv tests/unit/bin_writer/bin_writer_a94c277.sv tests/unit/bin_writer/bin_writer_tb.sv"
case "${2:-}" in
  mutant)
    exec "$root/tests/unit/compare.sh" bin_writer bin_writer_tb "$out/mutant" rtl/bin_writer.sv \
      "s/head_sel != 1'(b)/head_sel == 1'(b)/" $files
    ;;
  threshold)
    exec "$root/tests/unit/compare.sh" bin_writer bin_writer_tb "$out/threshold" rtl/bin_writer.sv \
      "s/assign thr_carry = thr_high ? thr_partial : 31'd0;/assign thr_carry = thr_high ? {1'b0, thr_partial[30:1]} : 31'd0;/" $files
    ;;
esac

status=0
"$root/tests/unit/compare.sh" bin_writer bin_writer_tb "$out" rtl/bin_writer.sv "" $files || status=1
sed -n 's/^listed check \([a-z_]*\): /listed bin_writer: the check \1 fails as listed, /p' "$out/bin_writer_tb.log"

# fault NAME EDIT CHECKS: the directed checks alone on a copy with one fault, each named check failing
fault() {
  rm -rf "${out:?}/$1"
  PLUSARGS=+cycles=0 "$root/tests/unit/compare.sh" bin_writer bin_writer_tb "$out/$1" rtl/bin_writer.sv "$2" $files \
    > "$out/$1.txt" 2>&1 || true
  missed=""
  for check in $3; do
    grep -q "^ERROR check $check:" "$out/$1/bin_writer_tb.log" 2>/dev/null || missed="$missed $check"
  done
  if [ -n "$missed" ]; then
    echo "FAIL bin_writer: the fault $1 passes the check$missed, see $out/$1.txt"
    status=1
  else
    echo "pass bin_writer: the fault $1 fails the checks $3"
  fi
}

# Tying off the top's number gives the rule of release 1.3.1.
fault tied_off "s/      opened_q <= cmb_opened;/      opened_q <= 1'b0;/" "silent unknown reopened jump held three between three_in_block block_end"
fault due_early "s/assign named_due = top_forward \&\& top_distance >= named_distance;/assign named_due = top_forward \&\& top_distance + 5'd1 >= named_distance;/" "short"
fault held_replaced "s/assign held_kept = held_waits \&\& (held_due_now || held_distance < named_distance);/assign held_kept = held_waits \&\& held_distance < named_distance;/" "held_in_block"
# the rule of release 1.3.2: a number 16 to 31 ahead taken for a reopened tag behind the count
fault distance_15 "s/assign top_forward = top_event \&\& (!number_known || top_distance != 5'd0);/assign top_forward = top_event \&\& (!number_known || (top_distance != 5'd0 \&\& !top_distance[4]));/" "reopened jump"
fault newest_lost "s/assign held_load = (arrival \&\& !held_kept) || adopt_held || newest_to_held;/assign held_load = (arrival \&\& !held_kept) || adopt_held;/" "three_in_block"
# a due commit adopted only at a block, the rule of commit a5f1f2e
fault adopt_at_block "s/ || (idle \&\& named_due)//; s/ || (idle \&\& held_due_now)//" "between block_end"
# a due commit adopted inside an open block
fault adopt_in_block "s/assign idle = (!blk_open || span_over) \&\& !new_first;/assign idle = !new_first;/" "held_in_block three_in_block block_end"
# a due commit adopted on the edge of a block's last bin, which the block's record then shows
fault adopt_at_last "s/assign idle = (!blk_open || span_over) \&\& !new_first;/assign idle = (!blk_open || span_over || old_last) \&\& !new_first;/" "held_in_block three_in_block block_end"
# the top's number taken over the port's own later block
fault count_follows_top "s/    end else if (top_forward) begin/    end else if (1'b1) begin/" "own_later"
# a block past its span left to hold a due commit
fault adopt_past_span "s/assign idle = (!blk_open || span_over) \&\& !new_first;/assign idle = !blk_open \&\& !new_first;/" "stopped"

if [ $status -eq 0 ]; then
  echo "pass bin_writer: comparison, thirteen directed checks, one listed and ten faults"
fi
exit $status
