#!/usr/bin/env bash
# usage: scan_ports_fault.sh WORK_DIR
# The scan-port proof must fail on tests/cases/scan_ports_slice_bad.v, whose scan input 1 also reaches a
# flop's D pin, and pass on the same netlist with that D pin tied off.
set -uo pipefail
work=$1
rm -rf "$work"
mkdir -p "$work"
top=tests/cases/scan_ports_top.v
bad=tests/cases/scan_ports_slice_bad.v
good=$work/scan_ports_slice_good.v
sed 's/\.D(n1)/.D(n0)/' "$bad" > "$good"
if cmp -s "$bad" "$good"; then
  echo "SCAN PORTS FAULT FAIL: the planted load was not found in $bad"
  exit 1
fi

python3 checks/scan_ports.py --top-netlist "$top" --slice-netlist "$bad" > "$work/bad.log" 2>&1
bad_status=$?
python3 checks/scan_ports.py --top-netlist "$top" --slice-netlist "$good" > "$work/good.log" 2>&1
good_status=$?
cat "$work/bad.log" "$work/good.log"
if [ "$bad_status" -ne 1 ] || ! grep -q "reaches SDFHx1_ASAP7_75t_R other pin D" "$work/bad.log"; then
  echo "SCAN PORTS FAULT FAIL: the check did not fail on the planted D load (exit $bad_status)"
  exit 1
fi
if [ "$good_status" -ne 0 ]; then
  echo "SCAN PORTS FAULT FAIL: the check failed on the netlist without the planted load (exit $good_status)"
  exit 1
fi
echo "SCAN PORTS FAULT PASS: the check fails on the planted D load and passes without it"
