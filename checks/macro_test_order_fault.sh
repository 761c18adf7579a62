#!/usr/bin/env bash
# usage: macro_test_order_fault.sh LIST WORK_DIR
# MACRO_SIM holds the simulator command that runs the bench, MACRO_JOBS the runs at a time
set -uo pipefail
list=$1
work=$2

[ -n "${MACRO_SIM:-}" ] || { echo "MACRO TEST ORDER FAULT: no simulator command in MACRO_SIM"; exit 1; }
[ -s "$list" ] || { echo "MACRO TEST ORDER FAULT: $list is missing or empty"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# two planted lists: slice 2's data word 1 and slice 5's tag macro trade fail bits, and slice 6's
# data word 3 starts a cycle late
awk '$1 == 11 { $1 = 29 } $1 == 29 && $5 == "tag" { $1 = 11 } { print }' "$list" > "$work/swapped.txt"
awk '$1 == 33 { $7 += 1 } { print }' "$list" > "$work/late.txt"

status=0
for planted in swapped late; do
  if cmp -s "$list" "$work/$planted.txt"; then
    echo "$planted: fault not planted"
    status=1
    continue
  fi
  diff "$list" "$work/$planted.txt" | grep '^>'
  python3 checks/macro_test_order_check.py --sim "$MACRO_SIM" --jobs "${MACRO_JOBS:-4}" --list "$work/$planted.txt" \
    --work "$work/$planted" > "$work/$planted.log" 2>&1
  check=$?
  grep -E '^(test|fault|MACRO)' "$work/$planted.log" | head -n 6
  case $planted in
    swapped) pattern='^fault in gen_slice\[2\]\.u_slice/g_data\[1\]\.u_ram\.u_macro: fail bits 0x0000000800, listed bit 29' ;;
    late) pattern='^test 1: gen_slice\[6\]\.u_slice/g_data\[3\]\.u_ram\.u_macro takes its test in cycles 8 to 1287, listed 9 to 1287' ;;
  esac
  if [ $check -ne 0 ] && grep -q "$pattern" "$work/$planted.log"; then
    echo "$planted: the check failed, as it must"
  else
    echo "$planted: the check missed the planted fault (exit $check)"
    status=1
  fi
done
exit $status
