#!/bin/sh
# compare.sh UNIT BENCH OUT_DIR MUTANT_FILE MUTANT_EDIT FILES..
# Runs the comparison bench of UNIT. With a mutant edit, the new RTL file
# MUTANT_FILE is copied, edited with the sed expression MUTANT_EDIT, and the
# bench must then fail.
set -eu
unit=$1
bench=$2
out=$3
mutant_file=$4
mutant_edit=$5
shift 5
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

files=""
for file in "$@"; do
  if [ -n "$mutant_edit" ] && [ "$file" = "$mutant_file" ]; then
    mkdir -p "$out/mutant"
    sed -e "$mutant_edit" "$file" > "$out/mutant/$(basename "$file")"
    if cmp -s "$file" "$out/mutant/$(basename "$file")"; then
      echo "FAIL $unit: the mutant edit changes nothing in $file"
      exit 1
    fi
    file=$out/mutant/$(basename "$file")
  fi
  files="$files $file"
done

log=$out/$bench.log
status=0
make -s -f tests/unit/compare.mk BENCH="$bench" FILES="$files" LOG="$log" PLUSARGS="${PLUSARGS:-}" || status=$?
tail -3 "$log"
if [ "$status" -eq 0 ] && grep -q "^PASS $bench" "$log" && ! grep -q "^FAIL" "$log"; then
  result=pass
else
  result=fail
fi

if [ -n "$mutant_edit" ]; then
  if [ "$result" = fail ]; then
    echo "pass $unit: the mutant is caught"
    exit 0
  fi
  echo "FAIL $unit: the mutant passes"
  exit 1
fi
if [ "$result" = pass ]; then
  echo "pass $unit"
  exit 0
fi
echo "FAIL $unit: see $log"
exit 1
