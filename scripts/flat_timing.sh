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
  --timeout S           seconds allowed for each session (3600)
  --judge-only          judge the logs and reports of an earlier run in --out again, without timing
Exit status: 0 when setup and hold meet in a full run, 1 on a miss or a session that could not be
timed, 2 on bad arguments, 3 when they meet in a run that leaves something out.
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
timeout=3600
judge_only=0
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
    --timeout) [ $# -ge 2 ] || usage; timeout=$2; shift 2 ;;
    --judge-only) judge_only=1; shift ;;
    -*) usage ;;
    *) designs+=("$(realpath -m "$1")"); shift ;;
  esac
done
[ ${#designs[@]} -eq 2 ] || usage
for value in "$paths" "$unannotated_max" "$jobs" "$timeout"; do
  [[ $value =~ ^[0-9]+$ ]] || usage
done
[ "$jobs" -ge 1 ] && [ "$timeout" -ge 1 ] || usage
out=${out:-$root/build/own_checks/flat_timing}
started=$SECONDS

fail() {
  echo "flat_timing: FAIL: $*"
  exit 1
}

# Find the tools and inputs
command -v sta > /dev/null || fail "sta not found"
command -v timeout > /dev/null || fail "timeout not found"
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
if [ "$judge_only" -eq 0 ]; then
  rm -f "$out"/*.log "$out"/*.rpt "$out"/*.status
  netlist projector "${designs[0]}"
  top_netlist=$written
  netlist lane "${designs[1]}"
  lane_netlist=$written
  echo "flat_timing: top $top_netlist, lane $lane_netlist"
else
  echo "flat_timing: JUDGE ONLY: the logs and reports of an earlier run in $out are judged again"
fi
if [ "$no_parasitics" -eq 1 ]; then
  echo "flat_timing: NO PARASITICS: run without SPEF, so no figure below is a sign-off figure"
else
  echo "flat_timing: parasitics $top_spef for the top, $lane_spef for each lane"
fi

# Time each corner and mode in a session of its own. The flow's SCAN_EN_FREE and VIEW_NO_DRIVER are
# removed, because with either one the constraints free scan_en or drop the port drivers.
session() {
  local corner=$1 mode=$2
  env -u SCAN_EN_FREE -u VIEW_NO_DRIVER FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_KIT=$kit \
  FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist \
  FLAT_SDC=$root/flow/projector/$mode.sdc FLAT_LANE_SDC=$root/flow/lane/$mode.sdc \
  FLAT_TOP_SPEF=$top_spef FLAT_LANE_SPEF=$lane_spef FLAT_NO_PARASITICS=$no_parasitics \
  FLAT_IDEAL_CLOCKS=$ideal_clocks FLAT_UNANNOTATED_MAX=$unannotated_max FLAT_PATHS=$paths \
  FLAT_REPORT=$out/${corner}_$mode.rpt \
    timeout -k 60 "$timeout" sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" > "$out/${corner}_$mode.log" 2>&1
  echo $? > "$out/${corner}_$mode.status"
}
sessions=()
for corner in $corners; do
  for mode in $modes; do
    sessions+=("$corner $mode")
  done
done
for entry in "${sessions[@]}"; do
  [ "$judge_only" -eq 0 ] || break
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "flat_timing: timing $entry"
  session $entry &
done
wait

# Check that each session ran to its end, and read its figures
number='-?[0-9]+\.[0-9]+'
coverage='[0-9]+ of [0-9]+ nets unannotated, [0-9]+ partly, [0-9]+ driver pins on no net'
failures=0
violations=0
verdicts=()
declare -A worst total endpoints
for entry in "${sessions[@]}"; do
  set -- $entry
  corner=$1
  mode=$2
  label="flat_timing $corner $mode"
  log=$out/${corner}_$mode.log
  report=$out/${corner}_$mode.rpt
  status=$(cat "$out/${corner}_$mode.status" 2> /dev/null || echo none)
  grep -E "^$label: (NO PARASITICS|IDEAL CLOCKS|parasitics|read_spef)" "$log"
  problem=""
  if [ "$status" = 124 ]; then
    problem="timed out after $timeout s"
  elif [ "$status" != 0 ]; then
    problem="sta exit $status, $(grep -m 1 -E "^($label: FAIL|Error)" "$log" || echo 'no message')"
  elif ! grep -q "^$label: done in [0-9]* s$" "$log"; then
    problem="no end line"
  elif unparsed=$(grep -v -m 1 "^$label: " "$log"); then
    problem="unparsed line in the log: $unparsed"
  fi

  # Summary line, and one line each for setup and hold
  summary=$(grep -E "^$label: setup WNS $number ps TNS $number ps, hold WNS $number ps TNS $number ps, across lanes setup in $number out $number ps, hold in $number out $number ps, ($coverage|no parasitics)$" "$log")
  [ -n "$problem" ] || [ "$(echo "$summary" | grep -c .)" -eq 1 ] || problem="no single summary line"
  for check in setup hold; do
    line=$(grep -E "^$label: check $check worst $number ps total $number ps endpoints [0-9]+$" "$log")
    if [ -z "$problem" ] && [ "$(echo "$line" | grep -c .)" -ne 1 ]; then
      problem="no single $check line"
    fi
    read -r "worst[$check]" "total[$check]" "endpoints[$check]" <<< "$(echo "$line" | awk '{print $7, $10, $13}')"
  done

  # Report sections, and the report's worst slack against the session's
  for section in "setup through lane inputs" "hold through lane inputs" "setup through lane outputs" \
    "hold through lane outputs" "setup" "hold"; do
    [ -z "$problem" ] || break
    slacks=$(awk -v header="## $section ($corner, $mode)" '
      /^## / { inside = ($0 == header); if (inside) found = 1; next }
      inside && /slack \((MET|VIOLATED)\)$/ { print $1 }
      END { if (!found) print "missing" }' "$report" 2> /dev/null || echo missing)
    if [ -z "$slacks" ] || [[ $slacks == *missing* ]]; then
      problem="report section '$section' missing or without a path in $report"
    elif [ "$section" = setup ] || [ "$section" = hold ]; then
      listed=$(echo "$slacks" | sort -g | head -n 1)
      awk -v a="$listed" -v b="${worst[$section]}" 'BEGIN { exit !(a - b <= 0.051 && b - a <= 0.051) }' \
        || problem="the report's worst $section slack $listed ps differs from the session's ${worst[$section]} ps"
    fi
  done

  if [ -n "$problem" ]; then
    echo "$label: FAIL: $problem (log $log)"
    failures=$((failures + 1))
    continue
  fi
  echo "$summary"

  # Judge setup and hold: no endpoint below 0 ps
  for check in setup hold; do
    shown=$(printf "%+.3f" "${worst[$check]}")
    if [ "${endpoints[$check]}" -gt 0 ] || awk -v slack="${worst[$check]}" 'BEGIN { exit !(slack < 0) }'; then
      verdicts+=("$label: FAIL: $check worst slack $shown ps, ${endpoints[$check]} endpoints below 0, TNS $(printf "%.1f" "${total[$check]}") ps")
      violations=$((violations + 1))
    else
      verdicts+=("$label: pass: $check worst slack $shown ps")
    fi
  done
done

elapsed=$((SECONDS - started))
[ ${#verdicts[@]} -eq 0 ] || printf "%s\n" "${verdicts[@]}"
[ "$failures" -eq 0 ] || fail "$failures of ${#sessions[@]} sessions could not be timed (${elapsed} s)"
[ "$violations" -eq 0 ] || fail "$violations of $((2 * ${#sessions[@]})) setup and hold checks below 0 ps$([ "$no_parasitics" -eq 1 ] && echo ', without parasitics') (${elapsed} s, reports in $out)"

# Pass only a full run: both corners and both modes, extracted wires on every net and built trees
missing=()
for corner in SS FF; do
  for mode in func shift; do
    printf '%s\n' "${sessions[@]}" | grep -qx "$corner $mode" || missing+=("$corner $mode")
  done
done
short=()
[ ${#missing[@]} -eq 0 ] || short+=("$(printf '%s, ' "${missing[@]}" | sed 's/, $//')")
[ "$no_parasitics" -eq 0 ] || short+=("parasitics")
[ "$ideal_clocks" -eq 0 ] || short+=("the clock trees")
[ "$unannotated_max" -eq 0 ] || short+=("the parasitics of up to $unannotated_max nets")
if [ ${#short[@]} -gt 0 ]; then
  echo "flat_timing: INCOMPLETE: setup and hold met in ${#sessions[@]} sessions, but the run leaves out $(printf '%s, ' "${short[@]}" | sed 's/, $//') (${elapsed} s, reports in $out)"
  exit 3
fi
echo "flat_timing: PASS: setup and hold met at SS and FF in func and shift in ${elapsed} s, reports in $out"
