#!/usr/bin/env bash
# usage: vt_share_fault.sh FINAL_DEF WORK_DIR
# The SLVT share check must fail on a copy of a final layout with every third of its RVT and LVT cells given
# its SLVT flavour, on one that keeps only macros, fillers and taps, and on a missing file. VT_LEFS holds the LEFs.
set -uo pipefail
final=$1
work=$2
limit=${VT_LIMIT:-32}

rm -rf "$work"
mkdir -p "$work"
if [ ! -s "$final" ]; then
  echo "fault not planted: $final is missing or empty"
  exit 1
fi

# $1 name, $2 planted DEF, $3 text that the FAIL line must hold
expect_fail() {
  VT_LEVEL=planted VT_DEF="$2" VT_LEFS="$VT_LEFS" VT_LIMIT=$limit \
    openroad -no_init -no_splash -exit checks/vt_share.tcl > "$work/$1.log" 2>&1
  local status=$?
  grep -E '^(cells|PASS|FAIL) ' "$work/$1.log"
  if [ $status -ne 0 ] && grep -q "^FAIL slvt_share: planted, .*$3" "$work/$1.log" && ! grep -q '^PASS' "$work/$1.log"; then
    echo "the SLVT share check failed on the $1 layout, as it must"
    return 0
  fi
  echo "the SLVT share check missed the $1 layout (exit $status)"
  tail -n 20 "$work/$1.log"
  return 1
}

# A third of the slice's cells lands just over the limit, and only while fillers, decap cells and taps
# stay out of the count: with them counted the share would read about half as much.
awk -v planted="$work/swapped.txt" '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" && $3 ~ /_ASAP7_75t_[RL]$/ && $3 !~ /^(FILLER|DECAP|TAPCELL)/ {
    if (counted++ % 3 == 0) {
      sub(/_ASAP7_75t_[RL]$/, "_ASAP7_75t_SL", $3)
      swapped++
    }
  }
  { print }
  END { print swapped + 0, "of", counted + 0, "RVT and LVT cells swapped to SLVT" > planted }
' "$final" > "$work/swapped.def"
cat "$work/swapped.txt"
if cmp -s "$final" "$work/swapped.def"; then
  echo "fault not planted: no RVT or LVT cell in $final"
  exit 1
fi

# only what the count leaves out, with no pins or nets
awk '
  /^COMPONENTS / { inside = 1; next }
  /^END COMPONENTS/ { inside = 0; done = 1; next }
  inside && $1 == "-" && ($3 !~ /_ASAP7_75t_/ || $3 ~ /^(FILLER|DECAP|TAPCELL)/) { kept[++count] = $0 }
  inside || done { next }
  { print }
  END {
    print "COMPONENTS " count " ;"
    for (line = 1; line <= count; line++) print kept[line]
    print "END COMPONENTS"
    print "END DESIGN"
  }
' "$final" > "$work/empty.def"

expect_fail swapped "$work/swapped.def" "of [0-9]* cells are SLVT" &&
  expect_fail empty "$work/empty.def" "0 cells counted" &&
  expect_fail missing "$work/none.def" "is missing or empty"
