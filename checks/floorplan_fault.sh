#!/usr/bin/env bash
# the floorplan check must fail on a slice whose mirrored data macros are turned away from their channels, and on
# one whose cells are all SLVT
set -uo pipefail
placed=${1:-build/vpk_slice/placed.def}
work=build/checks/fault
mkdir -p "$work"

# $1 name, $2 planted DEF, $3 the check that must fail
expect_fail() {
  CHECK_LEVEL=vpk_slice CHECK_DEF="$2" CHECK_CONFIG=flow/vpk_slice/config.mk CHECK_STITCHED=1 \
    CHECK_LEFS="$CHECK_LEFS" openroad -no_init -no_splash -exit checks/floorplan.tcl > "$work/$1.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $3" "$work/$1.log"; then
    echo "floorplan check failed on the $1 slice ($3), as it must"
    return 0
  fi
  echo "floorplan check did not catch the $1 slice (exit $status)"
  cat "$work/$1.log"
  return 1
}

sed -E '/fakeregfile_128x64 \+ FIXED/ s/\) FN ;/) N ;/' "$placed" > "$work/turned.def"
if cmp -s "$placed" "$work/turned.def"; then
  echo "fault not planted: no mirrored data macro in $placed"
  exit 1
fi
sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t)_[RL] /\1_SL /' "$placed" > "$work/slvt.def"
if cmp -s "$placed" "$work/slvt.def"; then
  echo "fault not planted: no RVT or LVT cell in $placed"
  exit 1
fi
expect_fail turned "$work/turned.def" data_pairs && expect_fail slvt "$work/slvt.def" slvt_share
