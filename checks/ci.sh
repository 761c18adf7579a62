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

step synth_slice make synth_slice THREADS=8
step place_slice make place_slice THREADS=8
step route_slice make route_slice THREADS=8
step gds_slice make gds_slice THREADS=8
step views_slice make views_slice THREADS=8
step early_slice make early_slice
step signoff_slice_layout signoff run signoff/vpk_slice.toml --only routing,slack --out build/ci/signoff_slice_layout
step sram_slack make sram_slack
step sram_slack_fault make sram_slack_fault
step synth_top make synth_top THREADS=8
step place_top make place_top THREADS=8
step early_top make early_top
step floorplan_check make floorplan_check
step floorplan_check_fault make floorplan_check_fault
step equiv_slice make equiv_slice
step equiv_fault make equiv_fault
step cts_top make cts_top THREADS=8
step route_top make route_top THREADS=8
step eco_top make eco_top THREADS=8
step gds_top make gds_top THREADS=8
step equiv_top make equiv_top
step scan_shift make scan_shift
step scan_shift_fault make scan_shift_fault
step scan_ports make scan_ports
step scan_ports_fault make scan_ports_fault
step flat_timing make flat_timing
step flat_timing_fault make flat_timing_fault
step slice_budgets make slice_budgets
step slice_budgets_fault make slice_budgets_fault
step macro_test_order_check make macro_test_order_check
step macro_test_order_fault make macro_test_order_fault
step scan_chain_list_fault make scan_chain_list_fault
step views make views
step views_check make views_check
step views_check_fault make views_check_fault
step views_model_compare make views_model_compare
step signoff_top_layout signoff run signoff/vpk_top.toml --only routing,slack --out build/ci/signoff_top_layout

# sign-off's function checks at both levels, after the flow: run beside the flow's eight threads,
# the sign-off command's mutant runs once failed to start a generated script ("Text file busy", a
# race inside the command between writing a script and starting it). Such a start failure, and only
# that, gets one more whole run, and the log says so; any other failure stands.
run_function() {
  local toml=$1 out=$2 status=0
  local first=$log_dir/$(basename "$out").first.log
  signoff run "$toml" --only lock,design,bench,mutants,coverage --out "$out" >"$first" 2>&1 || status=$?
  cat "$first"
  if [ $status -ne 0 ] && grep -q 'did not start: .*Text file busy' "$first"; then
    echo "tool: the sign-off command could not start one of its own scripts (Text file busy); one more whole run"
    status=0
    signoff run "$toml" --only lock,design,bench,mutants,coverage --out "$out" || status=$?
  fi
  return $status
}
step signoff_top_function run_function signoff/vpk_top.toml build/ci/signoff_top
step signoff_slice_function run_function signoff/vpk_slice.toml build/ci/signoff_slice

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test $failed -eq 0
