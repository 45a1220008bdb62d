#!/bin/sh
# usage: tests/unit/fft/run.sh [BUILD_DIR] [SEED]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/unit/fft}
seed=${2:-1}
mkdir -p "$out/mutant"

# the simulator as tools/tools.mk names it
sim=$(make -s --no-print-directory -C "$root" -f tools/tools.mk --eval 'print-sim: ; @echo $(SIM)' print-sim) || exit 1

rtl="$root/rtl"
reference="$here/ulc_tables_ref_pkg.sv $here/zc_gen_ref.sv $here/fft_twiddle_ref.sv"

# run TAG FILES..: passes only on the bench's closing PASS line
run() {
  tag=$1
  shift
  $sim sim --top arith_tb --timescale 1ns/1ps --seed "$seed" "$@" $reference "$here/arith_tb.sv" \
    "+seed=$seed" > "$out/$tag.log" 2>&1
  grep -q '^PASS arith_tb' "$out/$tag.log"
}

failed=0
if run new "$rtl/ulc_tables_pkg.sv" "$rtl/zc_gen.sv" "$rtl/fft_twiddle.sv"; then
  echo "pass: $(grep '^PASS' "$out/new.log")"
else
  echo "FAIL: new RTL against the earlier RTL, see $out/new.log"
  failed=1
fi

# each mutant of a scratch copy must be caught
mutate() {
  tag=$1
  file=$2
  expression=$3
  sed "$expression" "$rtl/$file" > "$out/mutant/$file"
  if cmp -s "$rtl/$file" "$out/mutant/$file"; then
    echo "FAIL $tag: the mutation changed nothing"
    failed=1
    return
  fi
  files=""
  for source in ulc_tables_pkg.sv zc_gen.sv fft_twiddle.sv; do
    if [ "$source" = "$file" ]; then
      files="$files $out/mutant/$source"
    else
      files="$files $rtl/$source"
    fi
  done
  if run "$tag" $files; then
    echo "FAIL $tag: the mutant passed"
    failed=1
  elif grep -q '^FAIL arith_tb' "$out/$tag.log"; then
    echo "caught $tag: $(grep '^FAIL' "$out/$tag.log")"
  else
    echo "FAIL $tag: the mutant did not run, see $out/$tag.log"
    failed=1
  fi
}

mutate fold_point zc_gen.sv 's/(phase > 8'"'"'d69)/(phase > 8'"'"'d70)/g'
mutate shared_sign fft_twiddle.sv 's/data_re \* weight_sum - shared/data_re * weight_sum + shared/'
mutate table_entry ulc_tables_pkg.sv '/function automatic logic \[14:0\] octant_difference/,/endfunction/s/6'"'"'d20: return 15'"'"'d/6'"'"'d20: return 15'"'"'d1/'
mutate octant_mirror fft_twiddle.sv 's/6'"'"'d0 - index\[5:0\]/6'"'"'d63 - index[5:0]/'
mutate octant_sign fft_twiddle.sv 's/weight_sum <= -16'"'"'(octant_difference_weight)/weight_sum <= 16'"'"'(octant_difference_weight)/'

exit $failed
