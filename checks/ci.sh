#!/usr/bin/env bash
# runs the continuous-integration steps in lanes side by side, records each verdict and prints the totals
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result "$log_dir"/*.summary
ci_start=$(date +%s)

# A step's report is printed whole when it ends, so that lanes do not mix their lines. Its verdict goes
# to NAME.result, which other lanes wait for and the totals count.
step() {
  local name=$1
  shift
  local start verdict seconds
  start=$(date +%s)
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    verdict=passed
  elif grep -q "^$name " checks/ci_pending; then
    verdict=pending
  else
    verdict=failed
  fi
  seconds=$(($(date +%s) - start))
  {
    case $verdict in
      passed) echo "--- $name passed in $seconds s" ;;
      pending) echo "--- $name FAILED in $seconds s, a listed miss: $(grep "^$name " checks/ci_pending)" ;;
      failed) echo "--- $name FAILED in $seconds s; last lines:" ;;
    esac
    [ $verdict = passed ] || tail -n 40 "$log_dir/$name.log"
    grep -h -E '^(SIGNOFF|FIGURE|BENCH)|^ *(FAIL|PASS) ' "$log_dir/$name.log" | tail -n 60
  } >"$log_dir/$name.summary"
  flock "$log_dir/.print" cat "$log_dir/$name.summary"
  echo "$verdict $((start - ci_start)) $seconds" >"$log_dir/$name.tmp"
  mv "$log_dir/$name.tmp" "$log_dir/$name.result"
}

# waits until every named step has ended, whatever its verdict
after() {
  local name
  for name; do
    until [ -e "$log_dir/$name.result" ]; do
      sleep 2
    done
  done
}

# The sign-off command's mutant runs once failed to start a generated script ("Text file busy", a race
# inside the command between writing a script and starting it) while the flow ran beside them. Such a
# start failure, and only that, gets one more whole run, and the log says so; any other failure stands.
function_cores=4
run_function() {
  local toml=$1 out=$2 status=0
  local first=$log_dir/$(basename "$out").first.log
  signoff run "$toml" --only lock,design,bench,mutants,coverage -j $function_cores --out "$out" >"$first" 2>&1 || status=$?
  cat "$first"
  if [ $status -ne 0 ] && grep -q 'did not start: .*Text file busy' "$first"; then
    echo "tool: the sign-off command could not start one of its own scripts (Text file busy); one more whole run"
    status=0
    signoff run "$toml" --only lock,design,bench,mutants,coverage -j $function_cores --out "$out" || status=$?
  fi
  return $status
}

# The flow steps take eight threads and every other lane four or fewer, which keeps about 15 busy.
# Lanes run separate make calls, so no two of them build one target: each lane's targets lie downstream
# of the steps that it waits for, and the checksum stamps are refreshed once before any lane starts.
flow_threads=8
check_threads=4

# both levels to GDS, then the top's layout sign-off, the longest chain
flow() {
  step synth_slice make synth_slice THREADS=$flow_threads
  step place_slice make place_slice THREADS=$flow_threads
  step route_slice make route_slice THREADS=$flow_threads
  step gds_slice make gds_slice THREADS=$flow_threads
  step views_slice make views_slice THREADS=$flow_threads
  after synth_top
  step place_top make place_top THREADS=$flow_threads
  step cts_top make cts_top THREADS=$flow_threads
  step route_top make route_top THREADS=$flow_threads
  step eco_top make eco_top THREADS=$flow_threads
  step gds_top make gds_top THREADS=$flow_threads
  step signoff_top_layout signoff run signoff/vpk_top.toml --only routing,slack -j 7 --out build/ci/signoff_top_layout
}

# checks of the RTL alone
rtl_checks() {
  step synth_top make synth_top THREADS=$flow_threads
  step rtl_lint make rtl
  step reset_check make reset_check
  step reset_check_fault make reset_check_fault
  step signoff_top_function run_function signoff/vpk_top.toml build/ci/signoff_top
  step signoff_slice_function run_function signoff/vpk_slice.toml build/ci/signoff_slice
}

# the slice's own bench and the workload at 4 slices while the slice is placed, then the placed
# and routed slice beside the top's flow, then the placed top
slice_checks() {
  step tb_slice make tb-slice THREADS=$check_threads
  step tb_slice_two_state make tb-slice-two-state THREADS=$check_threads
  step tb_4slice make tb-4slice THREADS=$check_threads
  after place_slice
  step early_slice make early_slice SIGNOFF_JOBS=3
  step floorplan_check_fault make floorplan_check_fault
  after gds_slice
  step vt_share_slice make vt_share_slice
  step vt_share_fault make vt_share_fault
  step signoff_slice_layout signoff run signoff/vpk_slice.toml --only routing,slack -j 3 --out build/ci/signoff_slice_layout
  step sram_slack make sram_slack
  step sram_slack_fault make sram_slack_fault
  step equiv_slice make equiv_slice THREADS=3
  step equiv_fault make equiv_fault THREADS=3
  after place_top
  step early_top make early_top SIGNOFF_JOBS=3
  step floorplan_check make floorplan_check
}

# the routed top: SLVT share, equivalence, scan ports and flat timing
routed_timing() {
  after gds_top
  step vt_share_top make vt_share_top
  step equiv_top make equiv_top THREADS=$check_threads
  step scan_ports make scan_ports
  step scan_ports_fault make scan_ports_fault
  step scan_chain_list_fault make scan_chain_list_fault
  step flat_timing make flat_timing
  step flat_timing_fault make flat_timing_fault
  step slice_budgets make slice_budgets
  step slice_budgets_fault make slice_budgets_fault
}

# The scan shift, the test-order check and the views each rewrite the scan chain list or the test-order
# list, so they run one after another.
routed_lists() {
  after gds_top
  step scan_shift make scan_shift THREADS=$check_threads
  step scan_shift_fault make scan_shift_fault THREADS=$check_threads
  step scan_en_fault make scan_en_fault THREADS=$check_threads
  step macro_test_order_check make macro_test_order_check
  step macro_test_order_fault make macro_test_order_fault
  step views make views
  step views_check make views_check
  step views_check_fault make views_check_fault
  step views_model_compare make views_model_compare
  step views_model_compare_fault make views_model_compare_fault
}

step checksums make checksums

lanes=(flow rtl_checks slice_checks routed_timing routed_lists)
pids=()
for lane in "${lanes[@]}"; do
  $lane &
  pids+=($!)
done
stopped=()
for index in "${!lanes[@]}"; do
  wait "${pids[$index]}" || stopped+=("${lanes[$index]}")
done

# totals, and each step's start and length in the order the steps started
passed=0
failed=0
failures=()
echo "step                      start  seconds  verdict"
while read -r name verdict start seconds; do
  printf '%-24s %6d %8d  %s\n' "$name" "$start" "$seconds" "$verdict"
  case $verdict in
    passed) passed=$((passed + 1)) ;;
    failed) failed=$((failed + 1)); failures+=("$name") ;;
  esac
done < <(for result in "$log_dir"/*.result; do
  echo "$(basename "$result" .result) $(cat "$result")"
done | sort -n -k3)
echo "wall time $(($(date +%s) - ci_start)) s"

if [ ${#stopped[@]} -gt 0 ]; then
  echo "lanes that stopped before their last step: ${stopped[*]}"
  failed=$((failed + ${#stopped[@]}))
  failures+=("${stopped[@]}")
fi
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test $failed -eq 0
