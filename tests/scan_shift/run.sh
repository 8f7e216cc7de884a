#!/bin/bash
# usage: run.sh LEVEL NETLIST [PARTITION_NETLIST]
# LEVEL is partition or top. CHAIN_MAP_FROM names another netlist whose trace
# gives the expected chains, for the runs on planted faults. SIM is the
# simulator's command line.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
netlist=$2
partition_netlist=${3:-}
name=${RUN_NAME:-$level}
work="$root/build/scan_shift/$name"
cells="$root/build/scan_shift/cells"
mkdir -p "$work" "$cells"
cd "$root"

fail() {
  echo "scan shift $name failed: $*"
  exit 1
}

[ -n "${SIM:-}" ] || fail "no simulator command in SIM"
[ -d "${PLATFORM_DIR:-}/verilog/stdcell" ] || fail "no cell models under PLATFORM_DIR"
[ -f "$netlist" ] || fail "no netlist $netlist"

# CELL MODELS
# The platform's models are written for RVT. The LVT and SLVT cells behave the
# same, so a copy under their names is made for each, without the shared primitives.
if [ ! -s "$cells/slvt.v" ]; then
  for group in AO INVBUF OA SEQ SIMPLE; do
    cat "$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v
  done > "$cells/rvt.v"
  cat "$PLATFORM_DIR/verilog/stdcell/empty.v" >> "$cells/rvt.v"
  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/rvt.v" > "$cells/lvt.v"
  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$cells/rvt.v" > "$cells/slvt.v"
fi

# CHAIN MAP
if [ "$level" = partition ]; then
  top=vsu_partition
  block_options=()
else
  top=vsu_top
  [ -f "$partition_netlist" ] || fail "no partition netlist $partition_netlist"
  block_options=(--block "${CHAIN_MAP_PARTITION:-$partition_netlist}:vsu_partition")
fi
python3 tests/scan_shift/chains.py "${CHAIN_MAP_FROM:-$netlist}" $top "${block_options[@]}" \
  --plusargs "$work/chains.args" > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ $status -eq 0 ] || fail "chain trace"
chains=$(sed -n 's/^+chains=//p' "$work/chains.args")

# SHIFT
{
  echo "$cells/rvt.v"
  echo "$cells/lvt.v"
  echo "$cells/slvt.v"
  echo tb/models/fakeregfile_64x64.sv
  echo tb/models/fakeram_256x64.sv
  echo tb/models/fakeram7_64x256.sv
  echo "$netlist"
  [ -n "$partition_netlist" ] && echo "$partition_netlist"
  echo tests/scan_shift/scan_shift_checker.sv
  echo tests/scan_shift/scan_shift_${level}_tb.sv
} > "$work/files.f"
log="$work/shift.log"
$SIM -f "$work/files.f" --top scan_shift_${level}_tb -G CHAINS=$chains -nospecify $(cat "$work/chains.args") > "$log" 2>&1
status=$?
grep '^scan shift' "$log" | tail -10
grep '^SCAN SHIFT' "$log" | head -3
[ "$(grep -c '^SCAN SHIFT' "$log")" -gt 3 ] && tail -1 "$log"
if [ $status -ne 0 ] || [ "$(tail -1 "$log")" != "SCAN SHIFT PASS" ]; then
  fail "simulator exit $status, log $log"
fi
echo "scan shift $name passed"
