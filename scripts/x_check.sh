#!/bin/bash
# Four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage() {
  echo "usage: scripts/x_check.sh [--rtl DIR] [--out DIR] [projector|lane]" >&2
  exit 2
}

rtl_dir=$root/rtl
out=""
level=projector
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) [ $# -ge 2 ] || usage; rtl_dir=$(realpath -m "$2"); shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$(realpath -m "$2"); shift 2 ;;
    projector|lane) level=$1; shift ;;
    *) usage ;;
  esac
done
out=${out:-$root/build/own_checks/x_check_$level}
started=$SECONDS

fail() {
  echo "x_check $level: FAIL: $*"
  exit 1
}

# Find the tools
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Require Icarus 13, since version 12 rejects the constant functions of lane_config and reciprocal
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '${version:-none}' at $(command -v iverilog)"

# List the sources from the level's design description
design=designs/$level.json
[ -f "$design" ] || fail "missing $design"
mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#design_files[@]} -gt 0 ] || fail "no files listed in $design"
sources=()
for file in "${design_files[@]}"; do
  case $file in
    rtl/*) sources+=("$rtl_dir/${file#rtl/}") ;;
    *) sources+=("$root/$file") ;;
  esac
done
sources+=("$root/tb/models/fakeregfile_128x64.sv" "$root/tests/x_check/ICGx1_ASAP7_75t_L.v"
          "$root/tests/x_check/${level}_x_tb.sv")
if [ "$level" = projector ]; then
  cases=(tests/cases/top_r1.in.hex tests/cases/top_r1.out.hex)
else
  cases=(tests/cases/lane_r4.in.hex tests/cases/lane_r4.out.hex tests/cases/lane_r4.cmt.hex)
fi
for file in "${sources[@]}" "${cases[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
echo "x_check $level: ${#design_files[@]} design files from $design, RTL from $rtl_dir"

mkdir -p "$out"
rm -f "$out"/*.vvp "$out"/*.log

# Make a run-time copy of the kit's SRAM model that Icarus accepts
# Icarus rejects the edge-sensitive path in the model's specify block, so the block is dropped. The model
# ORs each write into the old word, which would keep power-up unknowns in every written word, so the copy
# writes the word as a real SRAM does.
if [ "$level" = projector ]; then
  kit_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v
  [ -f "$kit_model" ] || fail "missing $kit_model"
  sed -e '/^\s*specify/,/^\s*endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$kit_model" > "$out/fakeram_256x64.v"
  if grep -q 'specify\|| (mem\[addr_in\])' "$out/fakeram_256x64.v" || ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v"; then
    fail "the kit's fakeram_256x64 model has changed, so the run-time copy is not as expected"
  fi
  sources=("$out/fakeram_256x64.v" "${sources[@]}")
fi

# Compile with Icarus
echo "x_check $level: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -o "$out/$level.vvp" -s "${level}_x_tb" "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
notes=$(grep -c 'sorry: constant selects in always_\* processes' "$out/compile.log")
grep -v 'sorry: constant selects in always_\* processes' "$out/compile.log" | sed "s/^/  /"
[ "$status" -eq 0 ] && [ -f "$out/$level.vvp" ] || fail "iverilog exit $status (log $out/compile.log)"
echo "x_check $level: compiled, $notes notes on wider always_* sensitivity (log $out/compile.log)"

# Run from power-up
echo "x_check $level: simulating"
vvp -n "$out/$level.vvp" +case_dir=tests/cases > "$out/run.log" 2>&1 &
simulator=$!
tail -n +1 --pid=$simulator -f "$out/run.log" | grep --line-buffered -v 'WARNING: .*\$readmemh' | sed -u "s/^/  /"
wait $simulator
status=$?
elapsed=$((SECONDS - started))

# Judge the run
verdict=$(grep '^X-CHECK ' "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ]; then
  fail "vvp exit $status after ${elapsed} s (log $out/run.log)"
elif [ -z "$verdict" ]; then
  fail "the run ended without reaching its checks after ${elapsed} s (log $out/run.log)"
elif grep -q '^X-CHECK FAIL' "$out/run.log" || [ "$verdict" != "X-CHECK PASS" ]; then
  fail "${verdict#X-CHECK FAIL: } after ${elapsed} s (log $out/run.log)"
elif ! grep -q 'cycles checked' "$out/run.log"; then
  fail "no checked cycles reported (log $out/run.log)"
fi
echo "x_check $level: PASS in ${elapsed} s (log $out/run.log)"
