#!/bin/bash
# Flat timing of the top with its lanes
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage() {
  cat >&2 << EOF
usage: scripts/flat_timing.sh [options] TOP.odb|TOP.v LANE.odb|LANE.v
  --top-spef FILE       the top's parasitics (build/projector/views/projector.spef or 6_final.spef)
  --lane-spef FILE      the lane's parasitics, read for every lane instance
  --no-parasitics       time without wire parasitics, to test the mechanics
  --ideal-clocks        keep clocks ideal, for netlists without a clock tree
  --corners "SS FF"     --modes "func shift"     --paths N (full reports per group, 3)
  --unannotated-max N   nets allowed without parasitics (0)
  --kit DIR             --out DIR                --jobs N (sessions at once, 2)
EOF
  exit 2
}

top_spef=""
lane_spef=""
no_parasitics=0
ideal_clocks=0
corners="SS FF"
modes="func shift"
paths=3
unannotated_max=0
kit=${KIT_DIR:-$root/build/kit/asap7}
out=""
jobs=2
designs=()
while [ $# -gt 0 ]; do
  case $1 in
    --top-spef) [ $# -ge 2 ] || usage; top_spef=$(realpath -m "$2"); shift 2 ;;
    --lane-spef) [ $# -ge 2 ] || usage; lane_spef=$(realpath -m "$2"); shift 2 ;;
    --no-parasitics) no_parasitics=1; shift ;;
    --ideal-clocks) ideal_clocks=1; shift ;;
    --corners) [ $# -ge 2 ] || usage; corners=$2; shift 2 ;;
    --modes) [ $# -ge 2 ] || usage; modes=$2; shift 2 ;;
    --paths) [ $# -ge 2 ] || usage; paths=$2; shift 2 ;;
    --unannotated-max) [ $# -ge 2 ] || usage; unannotated_max=$2; shift 2 ;;
    --kit) [ $# -ge 2 ] || usage; kit=$(realpath -m "$2"); shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$(realpath -m "$2"); shift 2 ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
    -*) usage ;;
    *) designs+=("$(realpath -m "$1")"); shift ;;
  esac
done
[ ${#designs[@]} -eq 2 ] || usage
out=${out:-$root/build/own_checks/flat_timing}
started=$SECONDS

fail() {
  echo "flat_timing: FAIL: $*"
  exit 1
}

# Find the tools and inputs
command -v sta > /dev/null || fail "sta not found"
for file in "${designs[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ "$no_parasitics" -eq 1 ]; then
  [ -z "$top_spef$lane_spef" ] || fail "--no-parasitics and SPEF files given together"
else
  [ -n "$top_spef" ] && [ -n "$lane_spef" ] || fail "give both --top-spef and --lane-spef, or --no-parasitics"
  for file in "$top_spef" "$lane_spef"; do
    [ -s "$file" ] || fail "missing or empty $file"
  done
fi
for corner in $corners; do
  case $corner in SS|FF) ;; *) fail "unknown corner $corner (SS or FF)" ;; esac
done
for mode in $modes; do
  for file in "$root/flow/projector/$mode.sdc" "$root/flow/lane/$mode.sdc"; do
    [ -f "$file" ] || fail "missing $file"
  done
done
[ -d "$kit/lib/NLDM" ] || fail "missing $kit/lib/NLDM"
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt "$out"/*.status

# Write netlists from databases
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
  [ -s "$written" ] || fail "empty netlist $written"
}
netlist projector "${designs[0]}"
top_netlist=$written
netlist lane "${designs[1]}"
lane_netlist=$written
echo "flat_timing: top $top_netlist, lane $lane_netlist"
if [ "$no_parasitics" -eq 1 ]; then
  echo "flat_timing: NO PARASITICS: run without SPEF, so no figure below is a sign-off figure"
else
  echo "flat_timing: parasitics $top_spef for the top, $lane_spef for each lane"
fi

# Time each corner and mode in a session of its own
session() {
  local corner=$1 mode=$2
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_KIT=$kit \
  FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist \
  FLAT_SDC=$root/flow/projector/$mode.sdc FLAT_LANE_SDC=$root/flow/lane/$mode.sdc \
  FLAT_TOP_SPEF=$top_spef FLAT_LANE_SPEF=$lane_spef FLAT_NO_PARASITICS=$no_parasitics \
  FLAT_IDEAL_CLOCKS=$ideal_clocks FLAT_UNANNOTATED_MAX=$unannotated_max FLAT_PATHS=$paths \
  FLAT_REPORT=$out/${corner}_$mode.rpt \
    sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" > "$out/${corner}_$mode.log" 2>&1
  echo $? > "$out/${corner}_$mode.status"
}
sessions=()
for corner in $corners; do
  for mode in $modes; do
    sessions+=("$corner $mode")
  done
done
for entry in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "flat_timing: timing $entry"
  session $entry &
done
wait

# Collect each session's summary
failures=0
for entry in "${sessions[@]}"; do
  set -- $entry
  log=$out/$1_$2.log
  status=$(cat "$out/$1_$2.status" 2> /dev/null || echo none)
  summary=$(grep -E "^flat_timing $1 $2: (setup|FAIL)" "$log" | tail -n 1)
  grep -E "^flat_timing $1 $2: (NO PARASITICS|IDEAL CLOCKS|parasitics|read_spef)" "$log"
  if [ "$status" != 0 ] || ! grep -q "^flat_timing $1 $2: done" "$log" || [[ $summary != *": setup "* ]]; then
    [ -n "$summary" ] || summary="flat_timing $1 $2: FAIL: sta exit $status, $(grep -m 1 '^Error' "$log" || echo 'no summary')"
    echo "$summary (log $log)"
    failures=$((failures + 1))
  else
    echo "$summary"
  fi
done

elapsed=$((SECONDS - started))
[ "$failures" -eq 0 ] || fail "$failures of ${#sessions[@]} sessions could not be timed (${elapsed} s)"
echo "flat_timing: PASS: ${#sessions[@]} sessions timed in ${elapsed} s$([ "$no_parasitics" -eq 1 ] && echo ', without parasitics'), reports in $out"
