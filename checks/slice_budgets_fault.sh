#!/usr/bin/env bash
# usage: slice_budgets_fault.sh WORK_DIR "MAKE_COMMAND"
# The scan inputs' budgets in shift mode must hold as built and fail once their
# outside budget is cut from 750 to 600 ps in a copy of the constraints.
set -uo pipefail
work=$1
run=$2

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
cp -r constraints "$work/constraints"
sed -i 's/-max 750 \$scan_inputs/-max 600 $scan_inputs/' "$work/constraints/vpk_slice_common.sdc"
if cmp -s constraints/vpk_slice_common.sdc "$work/constraints/vpk_slice_common.sdc"; then
  echo "fault not planted: no 750 ps budget on the scan inputs in constraints/vpk_slice_common.sdc"
  exit 1
fi

$run FLAT_DIR="$work/base" > "$work/base.log" 2>&1
base=$?
$run FLAT_DIR="$work/planted" FLAT_SDC="$work/constraints" > "$work/planted.log" 2>&1
planted=$?

grep -h -E '^gen_slice|^SLICE BUDGETS' "$work/base.log" "$work/planted.log" | grep -v untimed
status=0
if [ $base -ne 0 ] || ! grep -q '^SLICE BUDGETS PASS' "$work/base.log"; then
  echo "the unplanted run did not pass, so the fault shows nothing"
  status=1
fi
if [ $planted -eq 0 ] || ! grep -q '^SLICE BUDGETS FAIL' "$work/planted.log" \
  || ! grep -qE '^gen_slice.* scan_in\[[0-9]+\] +input_max .* -[0-9.]+$' "$work/planted.log"; then
  echo "the budget check did not catch the 600 ps scan input budget (exit $planted)"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "the budget check failed on the cut scan budget, as it must"
fi
exit $status
