#!/bin/bash
# unit tests of ulc_remote, run from anywhere in the checkout
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/ulc_remote
out=${BUILD_DIR:-$root/build}/unit/ulc_remote
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=${JOBS:-4}

models=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)

passed=0
failed=0
mkdir -p "$out"
cd "$root" || exit 1

# sources from the design description, with the correlator or its stand-in
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/ulc_remote.json) || exit 1
{
  echo "$here/ulc_remote_tb_pkg.sv"
  echo "$sources"
  echo "$here/tb_ulc_remote.sv"
} > "$out/correlator.f"
{
  echo "$here/ulc_remote_tb_pkg.sv"
  echo "$sources" | grep -v '/corr_pipe\.sv$'
  echo "$here/corr_pipe_stub.sv"
  echo "$here/tb_ulc_remote.sv"
} > "$out/stand_in.f"

build() {
  local name=$1
  shift
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tb_ulc_remote -Mdir "$out/$name" -o sim "$@" "${models[@]}" > "$out/$name.build.log" 2>&1
}

# a run passes only if it exits 0 and prints its closing count with no failure
check_log() {
  local name=$1
  local log=$2
  local status=$3
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [[ $closing =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "PASS $name: $closing"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, ${closing:-no closing count}, see $log"
    failed=$((failed + 1))
  fi
}

run() {
  local name=$1
  shift
  if ! build "$name" "$@"; then
    echo "FAIL $name: build, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 1200 "$out/$name/sim" > "$out/$name.log" 2>&1
  check_log "$name" "$out/$name.log" $?
}

# Gate-level runs start from random register values, so the built configuration also runs from all
# ones and from random values, with the reset low from the first instant.
run_random_starts() {
  local name=$1
  shift
  if ! build "$name" --x-initial unique --x-assign unique "$@"; then
    echo "FAIL $name: build, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  local start
  for start in ones seed1 seed2 seed3; do
    local plusargs=(+verilator+rand+reset+1)
    if [ "$start" != ones ]; then
      plusargs=(+verilator+rand+reset+2 "+verilator+seed+${start#seed}")
    fi
    timeout 1200 "$out/$name/sim" "${plusargs[@]}" > "$out/$name.$start.log" 2>&1
    check_log "$name.$start" "$out/$name.$start.log" $?
  done
}

# the parity assertion must stop a run whose combine reads land on the correlator's edges
run_broken_parity() {
  local name=parity_break
  if ! build "$name" -f "$out/stand_in.f"; then
    echo "FAIL $name: build, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 1200 "$out/$name/sim" +break_parity > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q 'a_read_parity' "$out/$name.log"; then
    echo "PASS $name: the assertion stopped the run"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status without the parity assertion, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

run stand_in_two_pipes -f "$out/stand_in.f"
run stand_in_one_pipe -GCORR_PIPES=1 -f "$out/stand_in.f"
run correlator_two_pipes -GSTAND_IN=0 -f "$out/correlator.f"
run correlator_one_pipe -GSTAND_IN=0 -GCORR_PIPES=1 -f "$out/correlator.f"
run_random_starts correlator_one_pipe_random -GSTAND_IN=0 -GCORR_PIPES=1 -f "$out/correlator.f"
run_broken_parity

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
