#!/bin/bash
# usage: tests/unit/block/run.sh [mutants|regenerate], with RTL_DIR for another copy of rtl/, SEEDS="1 2 3" and CYCLES
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/block
out=${BUILD_DIR:-$root/build}/unit/block
rtl=${RTL_DIR:-$root/rtl}
bench=block_lockstep_tb
mkdir -p "$out"
cd "$root" || exit 1

# the simulator through the project's make include, ten minutes at most
simulate() {
  local top=$1 files=$2 args=$3
  timeout 600 make -s --no-print-directory -f tools/tools.mk -f - run \
    TOP="$top" FILES="$files" ARGS="$args" <<'MAKE'
run:
	$(call simulate,$(TOP),$(FILES),$(ARGS))
MAKE
}

# the committed copies must be those that the generator writes now, from
# the repository's history of commit a94c277
if [ "${1:-}" = regenerate ]; then
  rm -rf "$out/earlier"
  if ! "$here/make_earlier.sh" "$out/earlier" > "$out/earlier.log" 2>&1; then
    echo "FAIL $bench: the earlier copies cannot be generated, see $out/earlier.log"
    exit 1
  fi
  for copy in "$out"/earlier/*.sv; do
    if ! cmp -s "$copy" "$here/$(basename "$copy")"; then
      echo "FAIL $bench: $(basename "$copy") differs from the generator's output"
      exit 1
    fi
  done
  echo "pass $bench: the $(ls "$out"/earlier/*.sv | wc -l) copies equal the generator's output"
  exit 0
fi

# The earlier peak search takes the detection rule of release 1.2.2, which
# the merged RTL holds, in a copy, since the generator's copy must stay as
# commit a94c277 wrote it.
rule="s/assign detect = (31'(power) > threshold);/assign detect = (31'(power) >= threshold) \&\& (power != '0);/"
sed "$rule" "$here/peak_search_a94c277.sv" > "$out/peak_search_a94c277.sv"
if cmp -s "$here/peak_search_a94c277.sv" "$out/peak_search_a94c277.sv"; then
  echo "FAIL $bench: the detection rule changes nothing in peak_search_a94c277.sv"
  exit 1
fi

# the package ahead of the modules that import it
earlier="$here/ulc_tables_pkg_a94c277.sv $(ls "$here"/*_a94c277.sv | grep -v -e ulc_tables_pkg_a94c277 -e peak_search_a94c277 | tr "\n" " ")"
earlier="$earlier $out/peak_search_a94c277.sv"
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) || exit 1

# run SEED RTL LOG: passes only on the bench's PASS line with no FAIL
run() {
  local seed=$1 copy=$2 log=$3 files="" file
  for file in $sources; do
    files="$files $copy/$(basename "$file")"
  done
  simulate $bench "$earlier $files $here/$bench.sv" "+seed=$seed +cycles=${CYCLES:-600000}" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] && grep -q "^PASS $bench" "$log" && ! grep -q "^FAIL" "$log"
}

failed=0
if [ "${1:-}" != mutants ]; then
  for seed in ${SEEDS:-1 2 3}; do
    log=$out/seed$seed.log
    start=$(date +%s)
    if run "$seed" "$rtl" "$log"; then
      echo "pass $bench seed $seed in $(( $(date +%s) - start )) s: $(grep -m 1 '^east:' "$log")"
    else
      echo "FAIL $bench seed $seed (exit $status, $(( $(date +%s) - start )) s): see $log"
      grep -m 8 -E "^(ERROR|  earlier|  new|FAIL)" "$log"
      failed=1
    fi
  done
  exit $failed
fi

# a scratch copy of rtl/ with one fault must show a difference at the ports
declare -A faults
faults[combiner.sv]="s/biased = 31'(value) + 31'sd16384;/biased = 31'(value) + 31'sd16256;/"
faults[ulc_tables_pkg.sv]="s/6'd9: return 15'd15986;/6'd9: return 15'd15987;/"
# the top's sign-off mutant that the testbench misses (run record R24)
faults[occ_tracker.sv]="s/if (found_hit\[remote\] == 2'b11) begin/if (found_hit[remote] != 2'b11) begin/"
for file in combiner.sv ulc_tables_pkg.sv occ_tracker.sv; do
  scratch=$out/mutant_${file%.sv}
  rm -rf "$scratch"
  mkdir -p "$scratch"
  cp "$rtl"/*.sv "$scratch/"
  sed "${faults[$file]}" "$rtl/$file" > "$scratch/$file"
  if cmp -s "$rtl/$file" "$scratch/$file"; then
    echo "FAIL $bench: the fault in $file changes nothing"
    failed=1
    continue
  fi
  log=$scratch.log
  SEEDS=${SEEDS:-1}
  run "${SEEDS%% *}" "$scratch" "$log"
  if grep -q "outputs differ" "$log"; then
    echo "pass $bench: the fault in $file is caught, $(grep -m 1 'outputs differ' "$log")"
  else
    echo "FAIL $bench: the fault in $file is not caught, see $log"
    failed=1
  fi
done
exit $failed
