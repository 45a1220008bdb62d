#!/bin/sh
# usage: tests/unit/bin_writer/run.sh [BUILD_DIR] [mutant|threshold]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-${BUILD_DIR:-$root/build}}/unit/bin_writer
files="rtl/ulc_clock_gate.sv rtl/commit_queue.sv rtl/bin_writer.sv tests/unit/bin_writer/bin_writer_a94c277.sv tests/unit/bin_writer/bin_writer_tb.sv"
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

# fault NAME FILE EDIT CHECKS: the directed checks alone on a copy of FILE with one fault, each named
# check failing
faults=0
fault() {
  faults=$((faults + 1))
  rm -rf "${out:?}/$1"
  PLUSARGS=+cycles=0 "$root/tests/unit/compare.sh" bin_writer bin_writer_tb "$out/$1" "$2" "$3" $files \
    > "$out/$1.txt" 2>&1 || true
  missed=""
  for check in $4; do
    grep -q "^ERROR check $check:" "$out/$1/bin_writer_tb.log" 2>/dev/null || missed="$missed $check"
  done
  if [ -n "$missed" ]; then
    echo "FAIL bin_writer: the fault $1 passes the check$missed, see $out/$1.txt"
    status=1
  else
    echo "pass bin_writer: the fault $1 fails the checks $4"
  fi
}

queue=rtl/commit_queue.sv
writer=rtl/bin_writer.sv

# Tying off the top's number gives the rule of release 1.3.1.
fault tied_off $queue "s/      opened_q <= cmb_opened;/      opened_q <= 1'b0;/" "silent unknown reopened jump"
fault due_early $queue "s/<= 5'(open_tag_q - due_base\[index\]);/<= 5'(open_tag_q - due_base[index] + 5'd1);/" "short"
# the rule of release 1.3.2: a number 16 to 31 ahead not taken for a reopened tag behind the count
fault distance_15 $queue "s/due\[index\] = 2'(index) < next_count \&\& /due[index] = 2'(index) < next_count \&\& 5'(open_tag_q - due_base[index]) < 5'd16 \&\& /" "reopened jump"
fault due_run_one $queue "s/due_run = 2'd3;/due_run = 2'd1;/; s/due_run = 2'd2;/due_run = 2'd1;/" "lagging three_due"
fault third_from_slot $queue "s/    next_payload\[2\] = payload_q;/    next_payload[2] = slot_payload[1];/" "three_waiting three_due"
fault later_survives $queue "s/survivors = (count != 2'd1 \&\& earlier\[1\]) ? 2'd2 : 2'd1;/survivors = (count != 2'd1) ? 2'd2 : 2'd1;/" "replaced"
fault same_survives $queue "s/earlier\[index\] = 5'(slot_tag\[index\] - load_base) < load_distance;/earlier[index] = 5'(slot_tag[index] - load_base) <= load_distance;/" "same_occasion"
# a due commit left to the next block that reaches it
fault due_lost $writer "s/picked\[index\] = 2'(index) < due_count || /picked[index] = /" "silent unknown reopened jump lagging between"
fault reached_ignored $writer "s/ || (new_first \&\& reached\[index\])//" "short first_bin skipping three_waiting"
fault earliest $writer "s/latest = picked\[2\] ? 2'd2 : (picked\[1\] ? 2'd1 : 2'd0);/latest = picked[0] ? 2'd0 : (picked[1] ? 2'd1 : 2'd2);/" "lagging skipping three_due"
# a port that adopts a commit again after a later one
fault adopted_twice $writer "s/ \&\& latest >= taken_kept;/;/" "skipping"
fault taken_stays $writer "s/taken <= taken_after > due_count ? taken_after - due_count : 2'd0;/taken <= taken_after;/" "between"
# an open block's record with the settings of a commit adopted inside it
fault block_roots $writer "s/done_roots <= new_first ? block_roots : blk_roots;/done_roots <= new_first ? block_roots : active_roots;/" "due_in_block three_in_block"
fault block_win_len $writer "s/done_win_len <= new_first ? block_win_len : blk_win_len;/done_win_len <= new_first ? block_win_len : active_win_len;/" "due_in_block three_in_block"
fault block_scale $writer "s/done_scale <= new_first ? block_scale : blk_scale;/done_scale <= new_first ? block_scale : active_scale;/" "due_in_block three_in_block"
# the top's number taken over the port's own later block
fault count_follows_top $writer "s/    end else if (top_forward) begin/    end else if (1'b1) begin/" "own_later"

if [ $status -eq 0 ]; then
  echo "pass bin_writer: comparison, twenty-one directed checks and $faults faults"
fi
exit $status
