#!/usr/bin/env bash
# ASAP7 run-time kit
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
source_kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit=${1:-$root/build/kit/asap7}
withdrawn=(fakeram7_256x256 fakeram_256x128)

# Stage a fresh copy
stage=$(dirname "$kit")/.asap7.stage
rm -rf "$stage"
mkdir -p "$stage"
echo "kit_setup: copying $source_kit"
cp -a "$source_kit/." "$stage/"
chmod -R u+w "$stage"

# Remove the withdrawn shapes by content
echo "kit_setup: removing ${withdrawn[*]}"
python3 "$root/flow/scripts/kit_prune.py" "$stage" "${withdrawn[@]}" | tee "$stage/withdrawn.txt"

# Update the kit by checksum, so that unchanged files keep their times
mkdir -p "$kit"
changed=$(rsync -rlc --delete --itemize-changes "$stage/" "$kit/" | wc -l)
rm -rf "$stage"
echo "kit_setup: $kit ready, $changed entries updated"
