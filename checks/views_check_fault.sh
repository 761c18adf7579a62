#!/usr/bin/env bash
# usage: views_check_fault.sh VIEWS_DIR WORK_DIR "MAKE_COMMAND"
# Each read-back must fail on a copy of the views with one fault planted: the slice's GDS cut to half
# its length, the top's LEF without the pin req_valid (which the manifest must also catch), the slice's
# func constraints without their clock, the slice's SPEF missing, and a slice netlist whose first scan
# flop names a cell that no library has.
set -uo pipefail
views=$(realpath "$1")
work=$2
run=$3

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# a copy of the views whose files link to the built ones, but for the planted file
copy() {
  mkdir -p "$work/$1"
  for file in "$views"/*; do
    ln -s "$file" "$work/$1/$(basename "$file")"
  done
  rm "$work/$1/$2"
}

copy gds vpk_slice.gds
head -c $(( $(stat -c %s "$views/vpk_slice.gds") / 2 )) "$views/vpk_slice.gds" > "$work/gds/vpk_slice.gds"

copy lef vpk_top.lef
awk '/^  PIN req_valid$/ { skip = 1 } !skip { print } /^  END req_valid$/ { skip = 0 }' "$views/vpk_top.lef" \
  > "$work/lef/vpk_top.lef"

copy clock vpk_slice_func.sdc
grep -v '^create_clock' "$views/vpk_slice_func.sdc" > "$work/clock/vpk_slice_func.sdc"

copy spef vpk_slice.spef

copy netlist vpk_slice.v
sed '0,/ SDFHx1_ASAP7_75t_R /s// SDFHx9_ASAP7_75t_R /' "$views/vpk_slice.v" > "$work/netlist/vpk_slice.v"

for planted in gds/vpk_slice.gds lef/vpk_top.lef clock/vpk_slice_func.sdc netlist/vpk_slice.v; do
  name=$(basename "$planted")
  if cmp -s "$views/$name" "$work/$planted"; then
    echo "fault not planted: $planted equals $views/$name"
    exit 1
  fi
done

slice_timing="VIEWS_CHECK_PARTS=timing VIEWS_CHECK_LEVELS=vpk_slice VIEWS_CHECK_MODES=func VIEWS_CHECK_CORNERS=SS"
status=0
$run VIEWS_DIR="$views" VIEWS_CHECK_DIR="$work/base" $slice_timing VIEWS_CHECK_PARTS="manifest gds lef timing" \
  > "$work/base.log" 2>&1
if [ $? -ne 0 ] || ! grep -q '^VIEWS CHECK PASS' "$work/base.log"; then
  echo "the read-back of the views as built did not pass, so the faults show nothing"
  status=1
fi
# $1 name, $2 the FAIL line that must appear, $3 the make variables of the run
expect() {
  $run VIEWS_DIR="$work/$1" VIEWS_CHECK_DIR="$work/$1/check" $3 > "$work/$1.log" 2>&1
  local exit=$?
  if [ $exit -eq 0 ] || ! grep -qE "$2" "$work/$1.log" || ! grep -q '^VIEWS CHECK FAIL' "$work/$1.log"; then
    echo "$1: the read-back did not fail as it must (exit $exit)"
    status=1
  else
    grep -hE "$2" "$work/$1.log" | head -1 | cut -c1-200
  fi
}
expect gds '^FAIL vpk_slice: .* cannot be read' "VIEWS_CHECK_PARTS=gds"
expect lef '^FAIL vpk_top.lef lacks 1 ports of the netlist, first req_valid' "VIEWS_CHECK_PARTS=lef"
$run VIEWS_DIR="$work/lef" VIEWS_CHECK_DIR="$work/lef/manifest" VIEWS_CHECK_PARTS=manifest > "$work/manifest.log" 2>&1
if [ $? -eq 0 ] || ! grep -q '^FAIL vpk_top.lef: differs from the manifest' "$work/manifest.log"; then
  echo "manifest: the changed LEF was not caught"
  status=1
else
  grep -h '^FAIL vpk_top.lef' "$work/manifest.log"
fi
expect clock '^FAIL vpk_slice func SS: [0-9]+ unconstrained endpoints' "$slice_timing"
expect spef '^FAIL vpk_slice func SS: .*vpk_slice.spef cannot be read' "$slice_timing"
expect netlist '^FAIL vpk_slice func SS: [0-9]+ instances, 1 without a library cell' "$slice_timing"

if [ $status -eq 0 ]; then
  echo "every read-back failed on its planted fault, as it must"
fi
exit $status
