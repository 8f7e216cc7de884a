#!/bin/sh
# Each run cuts an access with a fall of rst_n and requires the accesses after the
# release to complete normally. Every run but the first holds one flop of the APB
# slave at the first pclk edge after the fall, as a flop that misses the change of
# its input would. Plusargs pass through to every run.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/apb_reset"
simulate="${SIMULATE:-$root/tools/simulate}"
mkdir -p "$work"
cd "$root"

if [ ! -x "$simulate" ]; then
  echo "APB reset check failed: no simulator wrapper at $simulate"
  exit 1
fi

sed -e '/tb\/vsu_tb.sv/d' -e '/tb\/vsu_model.sv/d' "${APB_RESET_FILES:-tb/vsu_tb.f}" > "$work/files.f"
echo tests/apb_reset/vsu_apb_reset_tb.sv >> "$work/files.f"

failed=0
for name in none wait_request wait_state idle_request idle_state; do
  log="$work/$name.log"
  "$simulate" "$work/files.f" vsu_apb_reset_tb +case=$name "$@" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^APB RESET PASS: $name\$" "$log" && ! grep -q '^APB RESET FAIL' "$log"; then
    echo "PASS $name"
  else
    reason=$(grep -m1 '^APB RESET FAIL' "$log")
    echo "FAIL $name: ${reason:-no result line} (simulator exit $status, log $log)"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "APB reset check failed: $failed of 5 runs"
  exit 1
fi
echo "APB reset check passed: 5 runs"
