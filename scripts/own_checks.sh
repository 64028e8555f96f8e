#!/bin/bash
# Project checks beyond sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/own_checks
passed=0
failed=0
failures=()
passes=()

# Run one check with its own log, and fail it when it cannot run
check() {
  local name=$1
  shift
  echo "own_checks: run $name"
  if "$@" > "build/own_checks/$name.log" 2>&1; then
    echo "own_checks: pass $name"
    passed=$((passed + 1))
    passes+=("$name")
  else
    echo "own_checks: FAIL $name (log build/own_checks/$name.log)"
    tail -n 15 "build/own_checks/$name.log" | sed "s/^/own_checks:   /"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

lane_final=build/lane/results/asap7/lane/eco/6_final
top_final=build/projector/results/asap7/projector/eco/6_final

# Floorplan, utilization at the start of placement, pins, macros, channels, keep-out and scan
check lane-floorplan python3 scripts/check_floorplan.py --level lane $lane_final.odb
check projector-floorplan python3 scripts/check_floorplan.py --level projector $top_final.odb

# Withdrawn macros in every netlist and database
check withdrawn python3 scripts/check_withdrawn.py build/lane/synth.v $lane_final.odb build/projector/synth.v $top_final.odb

# SLVT share of each level's final netlist
check lane-slvt python3 scripts/slvt_share.py $lane_final.v
check projector-slvt python3 scripts/slvt_share.py $top_final.v

# No control output unknown after reset
check x-lane bash scripts/x_check.sh lane
check x-projector bash scripts/x_check.sh projector

# Slab read to lane input latency
check slab-latency python3 scripts/slab_latency.py

# Clock trees of both levels
check lane-clock-tree bash scripts/clock_tree.sh lane $lane_final.odb $lane_final.sdc $lane_final.spef
check projector-clock-tree bash scripts/clock_tree.sh projector $top_final.odb $top_final.sdc $top_final.spef

# Scan shift through every chain of both levels
check lane-scan-shift bash scripts/scan_shift.sh lane $lane_final.odb
check projector-scan-shift bash scripts/scan_shift.sh --lane $lane_final.odb projector $top_final.odb

# Worst setup slack at each edge of the slab read pipeline
check stage-slack bash scripts/stage_slack.sh $top_final.odb $top_final.spef

# Every clock crossing of the routed top within its bound, with the top's parasitics, in both modes
check projector-crossings make --no-print-directory projector-crossings FLOW_THREADS=2 \
  CROSSINGS_DB=$top_final.odb CROSSINGS_SPEF=$top_final.spef

# Flat timing across the hierarchy at SS and FF in both modes
check flat-timing bash scripts/flat_timing.sh --top-spef $top_final.spef --lane-spef $lane_final.spef \
  $top_final.odb $lane_final.odb

# Hold the results to the pending list. A listed miss is still a failure, and a row under a check
# that passes must be removed.
for name in "${failures[@]}"; do
  if grep -q "^$name[[:space:]]" signoff/pending; then
    echo "own_checks: $name is listed in signoff/pending"
  else
    echo "own_checks: $name is not listed in signoff/pending"
  fi
done
for name in "${passes[@]}"; do
  if grep -q "^$name[[:space:]]" signoff/pending; then
    echo "own_checks: FAIL $name passes, so its row in signoff/pending must be removed"
    passed=$((passed - 1))
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "own_checks: failed: ${failures[*]:-none}"
echo "own_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
