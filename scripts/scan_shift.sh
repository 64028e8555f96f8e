#!/bin/bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage() {
  echo "usage: scripts/scan_shift.sh [--lane LANE.odb|LANE.v] [--sdc SHIFT.sdc] [--kit DIR] [--out DIR] lane|projector DESIGN.odb|DESIGN.v" >&2
  exit 2
}

lane_source=""
sdc=""
kit=${KIT_DIR:-$root/build/kit/asap7}
out=""
level=""
source=""
while [ $# -gt 0 ]; do
  case $1 in
    --lane) [ $# -ge 2 ] || usage; lane_source=$(realpath -m "$2"); shift 2 ;;
    --sdc) [ $# -ge 2 ] || usage; sdc=$(realpath -m "$2"); shift 2 ;;
    --kit) [ $# -ge 2 ] || usage; kit=$(realpath -m "$2"); shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$(realpath -m "$2"); shift 2 ;;
    lane|projector) [ -z "$level" ] || usage; level=$1; shift ;;
    -*) usage ;;
    *) [ -z "$source" ] || usage; source=$(realpath -m "$1"); shift ;;
  esac
done
[ -n "$level" ] && [ -n "$source" ] || usage
sdc=${sdc:-$root/flow/$level/shift.sdc}
out=${out:-$root/build/own_checks/scan_shift_$level}
threads=${SCAN_SHIFT_THREADS:-3}
started=$SECONDS

fail() {
  echo "scan_shift $level: FAIL: $*"
  exit 1
}

# Find the tools and inputs
for tool in python3 verilator; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$source" "$sdc"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ "$level" = projector ]; then
  [ -n "$lane_source" ] || fail "the projector needs the lane's netlist or database (--lane)"
  [ -f "$lane_source" ] || fail "missing $lane_source"
fi
libraries=()
for vt in LVT RVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    library=$(ls "$kit"/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
    [ -n "$library" ] || fail "no $family $vt typical Liberty in $kit/lib/NLDM"
    libraries+=("$library")
  done
done
for macro in fakeram_256x64 fakeregfile_128x64; do
  [ -f "$kit/lib/NLDM/$macro.lib" ] || fail "missing $kit/lib/NLDM/$macro.lib"
  libraries+=("$kit/lib/NLDM/$macro.lib")
done
mkdir -p "$out"
rm -rf "$out"/obj "$out"/*.log "$out"/observed.txt "$out"/chains.json
echo "scan_shift $level: $source, shift constraints $sdc, output in $out"

# Write a netlist from a database
netlist() {
  local name=$1 input=$2
  case $input in
    *.v) written=$input ;;
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found, needed to read $input"
      DATABASE=$input NETLIST=$out/$name.v openroad -no_init -no_splash -exit -threads 1 \
        "$root/scripts/scan/write_netlist.tcl" > "$out/write_$name.log" 2>&1 \
        || fail "openroad could not write $name's netlist from $input (log $out/write_$name.log)"
      written=$out/$name.v ;;
    *) fail "$input is neither a .odb nor a .v" ;;
  esac
}
netlist "$level" "$source"
netlists=("$written")
if [ "$level" = projector ]; then
  netlist lane "$lane_source"
  netlists+=("$written")
  echo "scan_shift $level: the lanes are simulated from their netlist $lane_source, inside the top"
fi
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "empty netlist $file"
done

# Model the cells from their Liberty functions
python3 "$root/scripts/scan/cell_models.py" --verilog "$out/cells.v" --roles "$out/cell_roles.json" "${libraries[@]}" \
  | sed "s/^/  /" || fail "cell models could not be written"

# Trace the chains through the netlist
python3 "$root/scripts/scan/chains.py" trace --out "$out" --roles "$out/cell_roles.json" --top "$level" --sdc "$sdc" \
  "${netlists[@]}" | sed "s/^/  /"
[ "${PIPESTATUS[0]}" -eq 0 ] && [ -f "$out/chains.json" ] || fail "the chain trace stopped"

# Build the simulation
echo "scan_shift $level: building with $(verilator --version | head -n 1), $threads threads"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -CFLAGS -O1 \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_tb \
  "$out/scan_shift_tb.sv" "$out/cells.v" "$out/physical.v" "${netlists[@]}" > "$out/build.log" 2>&1
status=$?
[ "$status" -eq 0 ] && [ -x "$out/obj/scan_shift_tb" ] || fail "verilator exit $status (log $out/build.log)"
echo "scan_shift $level: built in $((SECONDS - started)) s"

# Shift the pattern through every chain
"$out/obj/scan_shift_tb" > "$out/run.log" 2>&1
status=$?
sed "s/^/  /" "$out/run.log" | grep -v '^  - '
[ "$status" -eq 0 ] || fail "simulation exit $status (log $out/run.log)"

# Compare each scan output with its scan input, delayed and inverted as traced
python3 "$root/scripts/scan/chains.py" check --out "$out" > "$out/check.log" 2>&1
status=$?
grep -v '^summary: ' "$out/check.log" | sed "s/^/  /"
summary=$(sed -n 's/^summary: //p' "$out/check.log")
elapsed=$((SECONDS - started))
[ -n "$summary" ] || fail "the comparison stopped (log $out/check.log)"
[ "$status" -eq 0 ] || fail "$summary (${elapsed} s)"
echo "scan_shift $level: PASS: $summary, shifted and compared in ${elapsed} s"
