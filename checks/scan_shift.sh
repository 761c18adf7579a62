#!/usr/bin/env bash
# usage: scan_shift.sh TOP_NETLIST SLICE_NETLIST CHAIN_LIST WORK_DIR [PLUSARG...]
# SIM_NETLIST holds the simulator command, ending in the option that names the top
set -uo pipefail
top_netlist=$1
slice_netlist=$2
chain_list=$3
work=$4
shift 4

fail() {
  echo "SCAN SHIFT FAIL: cannot run, $*"
  exit 1
}

[ -n "${SIM_NETLIST:-}" ] || fail "no simulator command in SIM_NETLIST"
for input in "$top_netlist" "$slice_netlist" "$chain_list"; do
  [ -s "$input" ] || fail "$input is missing or empty"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*_RVT_*.v)
[ -s "${models[0]}" ] || fail "no ASAP7 cell models in $cells"
models+=("$cells/empty.v")

# the kit models RVT cells only; LVT and SLVT behave the same
mkdir -p "$work"
renamed=()
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "${models[@]}" > "$work/cells_${flavour}.v"
  renamed+=("$work/cells_${flavour}.v")
done
models+=("${renamed[@]}")

log=$work/scan_shift.log
start=$SECONDS
$SIM_NETLIST scan_shift_tb rtl/vpk_pkg.sv "${models[@]}" sim/fakeram7_64x28.sv sim/fakeregfile_128x64.sv \
  "$slice_netlist" "$top_netlist" checks/scan_shift_tb.sv +chains="$chain_list" "$@" > "$log" 2>&1
status=$?
echo "simulation took $((SECONDS - start)) s, exit $status, log $log"
grep -m 20 '^chain ' "$log"
if [ $status -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$log"; then
  grep '^SCAN SHIFT PASS' "$log"
  exit 0
fi
if grep -q '^SCAN SHIFT FAIL' "$log"; then
  grep '^SCAN SHIFT FAIL' "$log"
else
  tail -n 20 "$log"
  echo "SCAN SHIFT FAIL: the simulation ended without a result"
fi
exit 1
