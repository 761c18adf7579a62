#!/usr/bin/env bash
# usage: flat_timing_fault.sh WORK_DIR "MAKE_COMMAND"
# The flat timing of shift mode at the slow corner must pass as built, fail with a 700 ps shift
# clock planted in a copy of the constraints, and fail when the slice's SPEF is missing.
set -uo pipefail
work=$1
run=$2

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
cp -r constraints "$work/constraints"
sed -i 's/-period 10000/-period 700/' "$work/constraints/vpk_top_shift.sdc"
if cmp -s constraints/vpk_top_shift.sdc "$work/constraints/vpk_top_shift.sdc"; then
  echo "fault not planted: no 10000 ps period in constraints/vpk_top_shift.sdc"
  exit 1
fi

$run FLAT_DIR="$work/base" > "$work/base.log" 2>&1
base=$?
$run FLAT_DIR="$work/planted" FLAT_SDC="$work/constraints" > "$work/planted.log" 2>&1
planted=$?
$run FLAT_DIR="$work/missing" FLAT_SLICE_SPEF="$work/none.spef" > "$work/missing.log" 2>&1
missing=$?

grep -h -E '^shift|^FLAT TIMING' "$work/base.log" "$work/planted.log"
status=0
if [ $base -ne 0 ] || ! grep -q '^FLAT TIMING PASS' "$work/base.log"; then
  echo "the unplanted run did not pass, so the fault shows nothing"
  status=1
fi
if [ $planted -eq 0 ] || ! grep -q '^FLAT TIMING FAIL' "$work/planted.log" \
  || ! grep -qE '^shift +slow +setup +wns_ps +-' "$work/planted.log"; then
  echo "flat timing did not catch the 700 ps shift clock (exit $planted)"
  status=1
fi
if [ $missing -eq 0 ]; then
  echo "flat timing passed without the slice's SPEF"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "flat timing failed on the planted clock and on the missing SPEF, as it must"
fi
exit $status
