#!/bin/sh
# Four-state simulation of the top from an unknown start: after both resets no
# control output may be unknown. Plusargs pass through (+reset_cycles=0 skips
# the reset and must fail).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/reset_x"
simulate="${SIMULATE:-$root/tools/simulate}"
mkdir -p "$work"
cd "$root"

if [ ! -x "$simulate" ]; then
  echo "reset check failed: no simulator wrapper at $simulate"
  exit 1
fi

sed -e '/tb\/vsu_tb.sv/d' -e '/tb\/vsu_model.sv/d' tb/vsu_tb.f > "$work/files.f"
echo tests/reset_x/vsu_reset_x_tb.sv >> "$work/files.f"
log="$work/reset_x.log"
"$simulate" "$work/files.f" vsu_reset_x_tb "$@" > "$log" 2>&1
status=$?
grep '^RESET X' "$log" | tail -5
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS$' "$log"; then
  echo "reset check failed (simulator exit $status, log $log)"
  exit 1
fi
echo "reset check passed"
