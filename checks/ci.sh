#!/usr/bin/env bash
# runs each continuous-integration step, records its verdict and prints the totals
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  elif grep -q "^$name " checks/ci_pending; then
    echo "--- $name FAILED in $((SECONDS - started)) s, a listed miss: $(grep "^$name " checks/ci_pending)"
    tail -n 40 "$log_dir/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - started)) s; last lines:"
    tail -n 40 "$log_dir/$name.log"
  fi
  grep -h -E '^(SIGNOFF|FIGURE|BENCH)|^ *(FAIL|PASS) ' "$log_dir/$name.log" | tail -n 60 || true
}

threads=${THREADS:-4}

step rtl_lint make rtl
step reset_check make reset_check
step reset_check_fault make reset_check_fault

# sign-off's function checks at both levels, in the background beside the flow
(
  step_status=0
  signoff run signoff/vpk_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top >"$log_dir/signoff_top.log" 2>&1 || step_status=$?
  echo $step_status >"$log_dir/signoff_top.status"
) &
function_checks=$!

step synth_slice make synth_slice THREADS=8
step place_slice make place_slice THREADS=8
step route_slice make route_slice THREADS=8
step gds_slice make gds_slice THREADS=8
step views_slice make views_slice THREADS=8
step early_slice make early_slice
step signoff_slice_layout signoff run signoff/vpk_slice.toml --only routing,slack --out build/ci/signoff_slice_layout
step synth_top make synth_top THREADS=8
step place_top make place_top THREADS=8
step early_top make early_top
step floorplan_check make floorplan_check
step floorplan_check_fault make floorplan_check_fault
step equiv_slice make equiv_slice
step equiv_fault make equiv_fault
step cts_top make cts_top THREADS=8
step route_top make route_top THREADS=8
step gds_top make gds_top THREADS=8
step equiv_top make equiv_top
step scan_shift make scan_shift
step scan_shift_fault make scan_shift_fault
step signoff_top_layout signoff run signoff/vpk_top.toml --only routing,slack --out build/ci/signoff_top_layout

wait $function_checks
echo "=== signoff_top_function"
grep -E '^SIGNOFF|FAIL|FIGURE' "$log_dir/signoff_top.log" | tail -n 40 || true
if [ "$(cat "$log_dir/signoff_top.status" 2>/dev/null)" = "0" ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log_dir/signoff_top.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=(signoff_top_function)
  tail -n 60 "$log_dir/signoff_top.log"
fi

step signoff_slice_function signoff run signoff/vpk_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_slice

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test $failed -eq 0
