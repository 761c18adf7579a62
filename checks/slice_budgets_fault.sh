#!/usr/bin/env bash
# usage: slice_budgets_fault.sh WORK_DIR "MAKE_COMMAND"
# The scan ports' budgets must hold as built, and fail in a copy of the constraints where the scan
# inputs' outside budget in shift mode is cut from 9670 to 900 ps, and in one where the scan outputs'
# budget in mission mode is cut from 9190 to 700 ps under their ten-cycle multicycle, which the check
# has to count from the tenth edge.
set -uo pipefail
work=$1
run=$2

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
cp -r constraints "$work/constraints"
cp -r constraints "$work/outputs"
sed -i 's/-max 9670 \$scan_inputs/-max 900 $scan_inputs/' "$work/constraints/vpk_slice_common.sdc"
if cmp -s constraints/vpk_slice_common.sdc "$work/constraints/vpk_slice_common.sdc"; then
  echo "fault not planted: no 9670 ps budget on the scan inputs in constraints/vpk_slice_common.sdc"
  exit 1
fi
sed -i 's/-max 9190 \$scan_outputs/-max 700 $scan_outputs/' "$work/outputs/vpk_slice_common.sdc"
if cmp -s constraints/vpk_slice_common.sdc "$work/outputs/vpk_slice_common.sdc"; then
  echo "fault not planted: no 9190 ps budget on the scan outputs in constraints/vpk_slice_common.sdc"
  exit 1
fi

$run FLAT_DIR="$work/base" > "$work/base.log" 2>&1
base=$?
$run FLAT_DIR="$work/planted" FLAT_SDC="$work/constraints" > "$work/planted.log" 2>&1
planted=$?
$run FLAT_DIR="$work/output" FLAT_SDC="$work/outputs" SLICE_BUDGET_MODES=func SLICE_BUDGET_PINS='scan_out*' \
  > "$work/output.log" 2>&1
output=$?

grep -h -E '^gen_slice|^SLICE BUDGETS' "$work/base.log" "$work/planted.log" "$work/output.log" | grep -v untimed
status=0
if [ $base -ne 0 ] || ! grep -q '^SLICE BUDGETS PASS' "$work/base.log"; then
  echo "the unplanted run did not pass, so the fault shows nothing"
  status=1
fi
if [ $planted -eq 0 ] || ! grep -q '^SLICE BUDGETS FAIL' "$work/planted.log" \
  || ! grep -qE '^gen_slice.* scan_in\[[0-9]+\] +input_max .* -[0-9.]+$' "$work/planted.log"; then
  echo "the budget check did not catch the 900 ps scan input budget (exit $planted)"
  status=1
fi
if [ $output -eq 0 ] || ! grep -q '^SLICE BUDGETS FAIL' "$work/output.log" \
  || ! grep -qE '^gen_slice.* scan_out\[[0-9]+\] +output_max .* -[0-9.]+$' "$work/output.log"; then
  echo "the budget check did not catch the 700 ps scan output budget under the multicycle (exit $output)"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "the budget check failed on both cut scan budgets, as it must"
fi
exit $status
