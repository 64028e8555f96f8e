#!/bin/bash
# Clock tree measurement at both corners
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: scripts/clock_tree.sh LEVEL ODB SDC [SPEF]"
  exit 2
fi
level=$1
odb=$(realpath -m "$2")
sdc=$(realpath -m "$3")
spef=${4:+$(realpath -m "$4")}

# Stop on a missing input
config=$root/flow/$level/config.mk
export KIT_DIR=${KIT_DIR:-$root/build/kit/asap7}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for file in "$config" "$odb" "$sdc" ${spef:+"$spef"} "$KIT_DIR/setRC.tcl" "$KIT_DIR/rcx_patterns.rules"; do
  if [ ! -s "$file" ]; then
    echo "clock_tree: FAIL cannot read $file"
    exit 1
  fi
done
if ! command -v openroad > /dev/null; then
  echo "clock_tree: FAIL openroad is not installed"
  exit 1
fi

# Take each corner's Liberty list from the level's flow settings, macros and partitions included
libraries() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" PLATFORM_DIR="$KIT_DIR" \
    WORK_HOME="$root/build/clock_tree/$level" "print-$1" 2> /dev/null | sed -n "s/^$1: //p"
}

mkdir -p "$root/build/clock_tree/$level"
failed=0
for corner in slow fast; do
  variable=$([ $corner = slow ] && echo SLOW_LIB_FILES || echo FAST_LIB_FILES)
  list=$(libraries $variable)
  if [ -z "$list" ]; then
    echo "clock_tree: FAIL no $variable in $config"
    failed=1
    continue
  fi
  for library in $list; do
    if [ ! -s "$library" ]; then
      echo "clock_tree: FAIL cannot read $library"
      failed=1
      continue 2
    fi
  done

  # Measure one corner a session
  log=$root/build/clock_tree/$level/$corner.log
  echo "clock_tree: $level at $corner, log $log"
  CLOCK_TREE_CORNER=$corner CLOCK_TREE_LIBS="$list" CLOCK_TREE_ODB=$odb CLOCK_TREE_SDC=$sdc CLOCK_TREE_SPEF=${spef:-} \
    openroad -exit -no_init -no_splash -threads 2 "$root/scripts/clock_tree.tcl" > "$log" 2>&1
  status=$?
  grep "^clock_tree:" "$log"
  if [ $status -ne 0 ] || ! tail -n 1 "$log" | grep -q "^clock_tree: measured"; then
    grep -q "^clock_tree: FAIL" "$log" || echo "clock_tree: FAIL openroad stopped (exit $status): $(grep -m 3 -E 'ERROR|Error' "$log" | tr '\n' ' ')"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "clock_tree: FAIL"
  exit 1
fi
echo "clock_tree: PASS both corners measured"
