#!/bin/bash
# usage: tests/unit/block/make_earlier.sh [OUT_DIR], writes the *_a94c277.sv copies beside it or into OUT_DIR
set -eu
commit=a94c277
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=tests/unit/block
cd "$root"
out=${1:-$here}
mkdir -p "$out"

files=$(git show "$commit:design.json" \
  | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))')

# every module and package of the list takes the suffix
names=$(for file in $files; do git show "$commit:$file"; done \
  | sed -nE 's/^\s*(module|package)\s+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' | sort -u)
expression=""
for name in $names; do
  expression="$expression s/\\b$name\\b/${name}_$commit/g;"
done

rm -f "$out"/*_"$commit".sv
for file in $files; do
  base=$(basename "$file" .sv)
  {
    echo "// generated from $file of commit $commit by $here/make_earlier.sh, do not edit"
    git show "$commit:$file" | sed -E "$expression"
  } > "$out/${base}_$commit.sv"
done

# the kit's memory and cell models keep their names
if grep -lE '\b(RM_IHPSG13|sg13g2)_[A-Za-z0-9_]*_'"$commit"'\b' "$out"/*_"$commit".sv; then
  echo "make_earlier.sh: a kit model was renamed" >&2
  exit 1
fi
echo "$(echo "$files" | wc -l) files, $(echo "$names" | wc -l) modules and packages renamed with _$commit"
