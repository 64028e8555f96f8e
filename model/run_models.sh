#!/usr/bin/env bash
# Murphi model checks
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
mkdir -p "$out"

# Check the tools
if ! command -v rumur > /dev/null; then
  echo "model: rumur not found (Debian package rumur)" >&2
  exit 1
fi
echo "model: $(rumur --version 2>&1 | head -n 1)"

failed=0

for name in slot_protocol bank_rmw; do
  source="$root/model/murphi/$name.m"
  log="$out/$name.log"

  # Generate and compile the verifier
  echo "model $name: generating verifier"
  rumur --quiet --threads 4 --deadlock-detection stuck --colour off \
    --output "$out/$name.c" "$source"
  echo "model $name: compiling"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # Run it with the five-minute limit
  echo "model $name: checking (log in $log)"
  limit=300
  start=$SECONDS
  status=0
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  elapsed=$((SECONDS - start))
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//' || true)

  # Report the result
  if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, not finished within $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "model $name: FAIL after ${elapsed} s, exit status $status"
    grep -A 2 'error trace for the error' "$log" | tail -n 1 || true
    echo "model $name: counterexample in $log"
    failed=1
  else
    echo "model $name: PASS in ${elapsed} s, $explored"
    grep 'cover "' "$log" | sed "s/^[[:space:]]*/model $name: /" || true
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
