#!/usr/bin/env bash
# The steps of `make ci`, each counted as passed or failed.
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

# FUNCTION
# The bench, coverage and mutants (about 16 minutes on six jobs) run beside the
# flow steps below, which use eight threads; their result is counted at the end.
mkdir -p build/signoff
function_log=build/signoff/ci_function.log
signoff run signoff/marias_brg.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_function > "$function_log" 2>&1 &
function_pid=$!
function_checks() {
  local status=0
  wait "$function_pid" || status=$?
  cat "$function_log"
  return "$status"
}
step "four-state check" make --no-print-directory xcheck
step "four-state check refuses a design without reset" make --no-print-directory xcheck-bad

# FLOW THROUGH PLACEMENT
step "synthesis" make --no-print-directory synth
step "placement" make --no-print-directory place
step "equivalence" make --no-print-directory equivalence
# The clock target check on the placed layout (about 400 s) runs beside the
# early sign-off (about 800 s); its result is counted at the end.
clock_bad_log=build/signoff/ci_clock_targets_bad.log
make --no-print-directory clock-targets-bad > "$clock_bad_log" 2>&1 &
clock_bad_pid=$!
clock_targets_bad() {
  local status=0
  wait "$clock_bad_pid" || status=$?
  cat "$clock_bad_log"
  return "$status"
}
step "signoff early" signoff run signoff/marias_brg.toml --early build/marias_brg/place/placed.def --out build/signoff/ci_early
step "floorplan and scan targets" make --no-print-directory check-floorplan
step "floorplan checker refuses a bad floorplan" make --no-print-directory check-floorplan-bad

# OWN CHECKS ON THE PLACED NETLIST AND ON BAD CASES
step "scan shift through every chain of the placed netlist" make --no-print-directory scan-shift SCAN_NETLIST=build/marias_brg/place/placed.v
step "scan shift refuses broken chains" make --no-print-directory scan-shift-bad SCAN_NETLIST=build/marias_brg/place/placed.v
step "utilization check refuses an over-full core" make --no-print-directory utilization-bad
step "SLVT check refuses an SLVT-heavy layout" make --no-print-directory vt-share-bad
step "worst path report refuses a bad sign-off report" make --no-print-directory worst-paths-bad

# BACKGROUND STEPS, counted
step "clock target check refuses a layout without a tree" clock_targets_bad
step "signoff function, coverage and mutants" function_checks

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
