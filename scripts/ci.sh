#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Record one check's outcome
record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "ci: pass $name"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name (log build/ci/$name.log)"
    tail -n 25 "build/ci/$name.log" | sed "s/^/ci:   /"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Run a step in the background with its own log
start() {
  local name=$1
  shift
  echo "ci: start $name"
  ("$@" > "build/ci/$name.log" 2>&1) &
  pids[$name]=$!
}

declare -A pids

# Prepare the kit copy first, since every flow step uses it
make --no-print-directory kit > build/ci/kit.log 2>&1
record kit $?

# Check the stage stamps' decisions on a small made-up project
bash tests/stage_stamp_test.sh > build/ci/stage-stamps.log 2>&1
record stage-stamps $?

# Start the function checks and the flow side by side
start lane-function signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff-lane
start projector-function signoff run signoff/projector.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff-projector
start lane-place make --no-print-directory lane-place FLOW_THREADS=7

for name in lane-function projector-function lane-place; do
  wait "${pids[$name]}"
  record "$name" $?
done

# Write the placed lane's views and synthesize the top against them
make --no-print-directory lane-views VIEW_SOURCE=3_place FLOW_THREADS=8 > build/ci/lane-views.log 2>&1
record lane-views $?
make --no-print-directory projector-synth FLOW_THREADS=8 > build/ci/projector-synth.log 2>&1
record projector-synth $?

# Judge constraints, taps and the floorplan of what was built
if [ -f build/lane/placed.odb ]; then
  make --no-print-directory lane-early FLOW_THREADS=8 > build/ci/lane-early.log 2>&1
  record lane-early $?
  make --no-print-directory lane-check > build/ci/lane-check.log 2>&1
  record lane-check $?
  make --no-print-directory lane-withdrawn > build/ci/lane-withdrawn.log 2>&1
  record lane-withdrawn $?
else
  echo "ci: no placed lane" > build/ci/lane-early.log
  record lane-early 1
fi
if [ -f build/projector/synth.v ]; then
  signoff run signoff/projector.toml -j 8 --early build/projector/synth.v --out build/ci/signoff-projector-early > build/ci/projector-early.log 2>&1
  record projector-early $?
else
  echo "ci: no synthesized projector" > build/ci/projector-early.log
  record projector-early 1
fi

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
