#!/bin/sh
# The tag-wrap run of the testbench takes about 790,000 cycles, far beyond the
# sign-off bench's time budget, so it runs here in the four-state simulator.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/tag_wrap"
simulate="${SIMULATE:-$root/tools/simulate}"
mkdir -p "$work"
cd "$root"

if [ ! -x "$simulate" ]; then
  echo "tag-wrap run failed: no simulator wrapper at $simulate"
  exit 1
fi

log="$work/tag_wrap.log"
"$simulate" "${TAG_WRAP_FILES:-tb/vsu_tb.f}" vsu_tb +test=tag_wrap "$@" > "$log" 2>&1
status=$?
tail -3 "$log"
if [ $status -ne 0 ] || [ "$(grep -v '^\s*$' "$log" | grep -c '^BENCH PASS$')" -ne 1 ] || grep -q 'BENCH FAIL' "$log"; then
  echo "tag-wrap run failed (simulator exit $status, log $log)"
  exit 1
fi
echo "tag-wrap run passed"
