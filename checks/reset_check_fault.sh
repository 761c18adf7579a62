#!/usr/bin/env bash
# the reset check must fail when the combining queue's valid bits lose their reset
set -uo pipefail
work=build/checks/reset_fault
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i '/^      entry_valid <= '"'"'0;$/d' "$work/rtl/vpk_slice_queue.sv"
if cmp -s rtl/vpk_slice_queue.sv "$work/rtl/vpk_slice_queue.sv"; then
  echo "fault not planted"
  exit 1
fi
files=("$work/rtl/vpk_pkg.sv")
for file in "$work"/rtl/*.sv; do
  [ "$file" = "$work/rtl/vpk_pkg.sv" ] || files+=("$file")
done
$FOUR_STATE_SIM reset_check_tb "${files[@]}" sim/*.sv checks/reset_check_tb.sv > "$work/run.log" 2>&1
if grep -q '^RESET CHECK FAIL' "$work/run.log"; then
  grep -m 3 '^UNKNOWN' "$work/run.log"
  echo "reset check failed on the planted fault, as it must"
  exit 0
fi
echo "reset check did not catch the planted fault"
tail -n 20 "$work/run.log"
exit 1
