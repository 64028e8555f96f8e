#!/bin/bash
# Slab read pipeline slack at SS
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

# Allow nets without parasitics only when asked, for a database that is not routed
unannotated_max=0
if [ "${1:-}" = "--unannotated-max" ] && [ $# -ge 2 ]; then
  unannotated_max=$2
  shift 2
fi
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/stage_slack.sh [--unannotated-max N] ODB SPEF [SDC]"
  exit 2
fi
odb=$(realpath -m "$1")
spef=$(realpath -m "$2")
sdc=$(realpath -m "${3:-$root/flow/projector/func.sdc}")

# Stop on a missing input
config=$root/flow/projector/config.mk
export KIT_DIR=${KIT_DIR:-$root/build/kit/asap7}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for file in "$config" "$odb" "$spef" "$sdc"; do
  if [ ! -s "$file" ]; then
    echo "stage_slack: FAIL cannot read $file"
    exit 1
  fi
done
if ! command -v openroad > /dev/null; then
  echo "stage_slack: FAIL openroad is not installed"
  exit 1
fi

# Take the slow corner's Liberty from the top's flow settings, slab macros and lane view included
work=$root/build/stage_slack
mkdir -p "$work"
libraries=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" PLATFORM_DIR="$KIT_DIR" \
  WORK_HOME="$work" print-SLOW_LIB_FILES 2> /dev/null | sed -n "s/^SLOW_LIB_FILES: //p")
if [ -z "$libraries" ]; then
  echo "stage_slack: FAIL no SLOW_LIB_FILES in $config"
  exit 1
fi
for library in $libraries; do
  if [ ! -s "$library" ]; then
    echo "stage_slack: FAIL cannot read $library"
    exit 1
  fi
done

# Write the database's netlist, which the timer reads with the SPEF
if ! command -v sta > /dev/null; then
  echo "stage_slack: FAIL sta is not installed"
  exit 1
fi
netlist=$work/projector.v
rm -f "$netlist"
if ! DATABASE=$odb NETLIST=$netlist openroad -exit -no_init -no_splash -threads 1 \
    "$root/scripts/scan/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
  echo "stage_slack: FAIL openroad could not write the netlist of $odb (log $work/write_netlist.log)"
  exit 1
fi

# Time the stages in one session at SS
log=$work/stage_slack.log
echo "stage_slack: timing $odb at SS, log $log"
STAGE_SLACK_LIBS="$libraries" STAGE_SLACK_NETLIST=$netlist STAGE_SLACK_SPEF=$spef STAGE_SLACK_SDC=$sdc \
  STAGE_SLACK_REPORT=$work/worst_paths.txt STAGE_SLACK_UNANNOTATED_MAX=$unannotated_max \
  sta -exit -no_init -no_splash -threads 1 "$root/scripts/stage_slack.tcl" > "$log" 2>&1
status=$?
grep "^stage_slack:" "$log"
if [ $status -ne 0 ] || ! tail -n 1 "$log" | grep -q "^stage_slack: measured"; then
  grep -q "^stage_slack: FAIL" "$log" || echo "stage_slack: FAIL openroad stopped (exit $status): $(grep -m 3 -E 'ERROR|Error' "$log" | tr '\n' ' ')"
  exit 1
fi
