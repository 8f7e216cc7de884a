#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/latency"
simulate="${SIMULATE:-$root/tools/simulate}"
mkdir -p "$work"
cd "$root"

if [ ! -x "$simulate" ]; then
  echo "latency check failed: no simulator wrapper at $simulate"
  exit 1
fi

sed -e '/tb\/vsu_tb.sv/d' -e '/tb\/vsu_model.sv/d' "${LATENCY_FILES:-tb/vsu_tb.f}" > "$work/files.f"
echo tests/latency/vsu_latency_tb.sv >> "$work/files.f"

# Plusargs given here pass through, for example +limit=8
log="$work/latency.log"
"$simulate" "$work/files.f" vsu_latency_tb "$@" > "$log" 2>&1
status=$?

grep '^LATENCY' "$log"
worst=$(sed -n 's/^LATENCY worst \([0-9]*\) cycles.*/\1/p' "$log")
if [ $status -ne 0 ] || [ -z "$worst" ] || ! grep -q '^LATENCY PASS$' "$log" || grep -q '^LATENCY FAIL' "$log"; then
  echo "latency check failed (simulator exit $status, log $log)"
  exit 1
fi
echo "worst latency $worst cycles"
