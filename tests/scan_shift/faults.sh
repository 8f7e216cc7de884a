#!/bin/bash
# usage: faults.sh LEVEL NETLIST [PARTITION_NETLIST]
# Plants a broken and a swapped link in chain 0 of the level's netlist. The
# shift check must fail on each, both with the faulty netlist's own trace and
# with the chains that the good netlist gives.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
netlist=$2
partition_netlist=${3:-}
work="$root/build/scan_shift/faults"
mkdir -p "$work"
cd "$root"
top=vsu_$level
missed=0

for fault in broken swapped; do
  faulty="$work/${level}_$fault.v"
  python3 tests/scan_shift/plant_fault.py "$netlist" $top $fault "$faulty" || { echo "fault $fault not planted"; exit 1; }

  if RUN_NAME=${level}_$fault tests/scan_shift/run.sh $level "$faulty" $partition_netlist > "$work/${level}_$fault.log" 2>&1; then
    echo "scan shift check passed a $level netlist with a $fault link"
    missed=1
  else
    echo "fault $fault: $(grep -m1 'FAIL' "$work/${level}_$fault.log")"
  fi

  if RUN_NAME=${level}_${fault}_shift CHAIN_MAP_FROM="$netlist" tests/scan_shift/run.sh $level "$faulty" $partition_netlist \
       > "$work/${level}_${fault}_shift.log" 2>&1; then
    echo "scan shift simulation passed a $level netlist with a $fault link against the good chain map"
    missed=1
  elif ! grep -q '^SCAN SHIFT FAIL' "$work/${level}_${fault}_shift.log"; then
    echo "scan shift simulation of the $fault link did not run to a comparison"
    missed=1
  else
    echo "fault $fault, good chain map: $(grep -m1 '^SCAN SHIFT FAIL' "$work/${level}_${fault}_shift.log")"
  fi
done
exit $missed
