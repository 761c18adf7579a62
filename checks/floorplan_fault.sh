#!/usr/bin/env bash
# the floorplan check must fail on a slice whose inner data stack is turned away from the channel
set -uo pipefail
placed=${1:-build/vpk_slice/placed.def}
work=build/checks/fault
mkdir -p "$work"
sed -E '/fakeregfile_128x64 \+ FIXED/ s/\) FN ;/) N ;/' "$placed" > "$work/turned.def"
if cmp -s "$placed" "$work/turned.def"; then
  echo "fault not planted: no mirrored data macro in $placed"
  exit 1
fi
CHECK_LEVEL=vpk_slice CHECK_DEF="$work/turned.def" CHECK_CONFIG=flow/vpk_slice/config.mk CHECK_STITCHED=1 \
  CHECK_LEFS="$CHECK_LEFS" openroad -no_init -no_splash -exit checks/floorplan.tcl > "$work/turned.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL data_facing' "$work/turned.log"; then
  echo "floorplan check failed on the turned stack, as it must"
  exit 0
fi
echo "floorplan check did not catch the turned stack (exit $status)"
cat "$work/turned.log"
exit 1
