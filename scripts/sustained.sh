#!/bin/bash
# Sustained workload run
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage() {
  echo "usage: scripts/sustained.sh [--case NAME] [--toggles PASSES] [--threads N] [--out DIR]" >&2
  exit 2
}

case_name=sustained
toggle_step=0
threads=${FLOW_THREADS:-3}
out=$root/build/sustained
while [ $# -gt 0 ]; do
  case $1 in
    --case) [ $# -ge 2 ] || usage; case_name=$2; shift 2 ;;
    --toggles) [ $# -ge 2 ] || usage; toggle_step=$2; shift 2 ;;
    --threads) [ $# -ge 2 ] || usage; threads=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$(realpath -m "$2"); shift 2 ;;
    *) usage ;;
  esac
done
started=$SECONDS

fail() {
  echo "sustained: FAIL: $*"
  exit 1
}

for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# List the design and bench sources
design=designs/projector.json
[ -f "$design" ] || fail "missing $design"
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$design")
[ ${#sources[@]} -gt 0 ] || fail "no files listed in $design"
for file in "${sources[@]}" tests/cases/top_$case_name.in.hex tests/cases/top_$case_name.out.hex; do
  [ -f "$file" ] || fail "missing $file"
done

# Make a run-time copy of the kit's slab macro model
# The kit model ORs each write into the old word, so the copy writes the word as the SRAM does, and its
# specify block is dropped.
mkdir -p "$out"
kit_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$kit_model" ] || fail "missing $kit_model"
sed -e '/^\s*specify/,/^\s*endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit_model" > "$out/fakeram_256x64.v"
if grep -q 'specify\|| (mem\[addr_in\])' "$out/fakeram_256x64.v" || ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v"; then
  fail "the kit's fakeram_256x64 model has changed, so the run-time copy is not as expected"
fi
models=("$out/fakeram_256x64.v" "$root/tb/models/fakeregfile_128x64.sv" "$root/tests/x_check/ICGx1_ASAP7_75t_L.v")

# Build the bench, with toggle counters when the activity is measured
flags=()
build=$out/obj
if [ "$toggle_step" -gt 0 ]; then
  flags=(--coverage-toggle)
  build=$out/obj_toggles
fi
echo "sustained: building the projector bench with $(verilator --version)"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  "${flags[@]}" --x-initial unique --x-assign unique --top-module projector_tb --Mdir "$build" -o bench \
  -j "$threads" -Itb/projector "${models[@]}" "${sources[@]}" > "$out/build.log" 2>&1 \
  || fail "verilator build failed (log $out/build.log)"
[ -x "$build/bench" ] || fail "no bench binary in $build"
echo "sustained: built in $((SECONDS - started)) s"

# Run the whole workload and judge it
run() {
  local log=$1
  shift
  "$build/bench" +verilator+seed+1 +test=workload +case="$case_name" +seed=1 +period_ns=1 "$@" > "$log" 2>&1
}

if [ "$toggle_step" -eq 0 ]; then
  echo "sustained: running case $case_name"
  run "$out/run.log"
  status=$?
  grep --line-buffered '^PASS_TIME\|second half\|^FIGURE\|^BENCH\|walltime' "$out/run.log" | sed "s/^/  /"
  [ "$status" -eq 0 ] || fail "bench exit $status (log $out/run.log)"
  [ "$(tail -n 20 "$out/run.log" | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q '^BENCH FAIL\|^ERROR' "$out/run.log" \
    || fail "the run did not pass (log $out/run.log)"
  echo "sustained: PASS in $((SECONDS - started)) s (log $out/run.log)"
  exit 0
fi

# Count toggles up to each PASSES-th pass end, one run each, since the counters are written at the end of a run
echo "sustained: running case $case_name once for its pass ends"
run "$out/run.log" +verilator+coverage+file+"$out/toggles_all.dat" || fail "bench failed (log $out/run.log)"
mapfile -t ends < <(sed -n 's/^PASS_TIME pass \([0-9]*\) cycles [0-9]* windows_done_ns \([0-9.]*\)$/\1 \2/p' "$out/run.log")
[ ${#ends[@]} -gt 1 ] || fail "no pass ends printed (log $out/run.log)"
: > "$out/toggles.txt"
for ((i = 0; i < ${#ends[@]}; i += toggle_step)); do
  read -r pass at <<< "${ends[$i]}"
  limit=$(python3 -c "print(f'{float(\"$at\") / 1000:.4f}')")
  run "$out/toggles_$pass.log" +time_limit_us="$limit" +verilator+coverage+file+"$out/toggles_$pass.dat"
  [ -f "$out/toggles_$pass.dat" ] || fail "no toggle counts written up to pass $pass (log $out/toggles_$pass.log)"
  python3 scripts/toggle_count.py "$out/toggles_$pass.dat" projector_tb.dut "$pass" "$at" >> "$out/toggles.txt" \
    || fail "toggle counts of pass $pass not read"
  echo "sustained: counted up to the windows of pass $pass at $at ns"
done
python3 scripts/toggle_count.py --rates "$out/toggles.txt" || fail "toggle rates not computed"
echo "sustained: toggle rates done in $((SECONDS - started)) s"
