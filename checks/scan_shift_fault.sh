#!/usr/bin/env bash
# usage: scan_shift_fault.sh TOP_NETLIST SLICE_NETLIST TOP_CHAINS SLICE_CHAINS CHAIN_LIST WORK_DIR
# The scan shift and the chain trace must both fail when one flop of a spine chain is
# bypassed: its successor's SI is moved to the bypassed flop's SI net.
set -uo pipefail
top_netlist=$1
slice_netlist=$2
top_chains=$3
slice_chains=$4
chain_list=$5
work=$6
chain=5
position=500

rm -rf "$work"
mkdir -p "$work"
faulty=$work/vpk_top.v
python3 - "$top_netlist" "$chain_list" "$faulty" "$chain" "$position" <<'EOF'
import re
import sys

source, listing, target, chain, position = sys.argv[1:4] + [int(sys.argv[4]), int(sys.argv[5])]
names = {}
for line in open(listing):
    fields = line.split()
    if len(fields) == 3 and fields[0] == str(chain) and int(fields[1]) in (position - 1, position):
        names[int(fields[1])] = fields[2]
text = open(source).read()

def connection(name):
    start = re.search(r"\s\\?%s\s+\(" % re.escape(name), text)
    if not start:
        sys.exit(f"{name} not found in {source}")
    end = text.index(";", start.end())
    pin = re.search(r"\.SI\(((?:\\\S+\s|[^()])*)\)", text[start.end():end])
    return start.end() + pin.start(1), start.end() + pin.end(1)

bypassed = connection(names[position - 1])
moved = connection(names[position])
net = text[bypassed[0]:bypassed[1]]
open(target, "w").write(text[:moved[0]] + net + text[moved[1]:])
print(f"chain {chain}: SI of {names[position]} moved to {net.strip()}, bypassing {names[position - 1]}")
EOF
if [ ! -s "$faulty" ] || cmp -s "$top_netlist" "$faulty"; then
  echo "fault not planted"
  exit 1
fi

checks/scan_shift.sh "$faulty" "$slice_netlist" "$chain_list" "$work/shift"
shift_status=$?
python3 checks/scan_chain_list.py --top-chains "$top_chains" --slice-chains "$slice_chains" \
  --top-netlist "$faulty" --slice-netlist "$slice_netlist" --out "$work/scan_chains.txt"
trace_status=$?

if [ $shift_status -ne 0 ] && [ $trace_status -ne 0 ] && grep -q '^SCAN SHIFT FAIL: [0-9]' "$work/shift/scan_shift.log"; then
  echo "scan shift and chain trace failed on the planted fault, as they must"
  exit 0
fi
echo "the planted fault was missed (shift exit $shift_status, trace exit $trace_status)"
exit 1
