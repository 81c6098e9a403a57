#!/bin/bash
# sign-off of the built layout: the sign-off command, then the project's own checks
# A check that misses stays a failure unless signoff/pending lists its name as a key.
set -u

passed=0
failed=0
open=0
failures=""

pending_has() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@"; then
    passed=$((passed + 1))
  elif pending_has "$name"; then
    open=$((open + 1))
    echo "signoff: $name open, listed in signoff/pending"
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

level=${LEVEL:-sl_resync}
echo "signoff: level $level"

step signoff make -s signoff-run
step gray_bus make -s check-gray-bus
step clock_tree make -s check-clock-tree
step slvt_share make -s check-slvt
step scan_shift make -s check-scan-shift
step post_reset_x make -s check-post-reset-x
step bench_long make -s bench-long
step bench_estimator make -s bench-estimator
step bench_estimator_fault make -s bench-estimator-fault
if [ "$level" = sl_resync ]; then
  step bench_compare make -s bench-compare-1.1
  step bench_compare_fault make -s bench-compare-1.1-fault
  step bench_compare_2_0 make -s bench-compare-2.0
  step bench_compare_2_0_fault make -s bench-compare-2.0-fault
else
  step bench_compare_3_0 make -s bench-compare-3.0
  step bench_compare_3_0_fault make -s bench-compare-3.0-fault
  step store_equal make -s formal-store-equal
  step store_equal_faults make -s formal-store-equal-faults
fi
step equiv_final make -s equiv-final
step peer_bypass make -s formal-peer-bypass
step peer_bypass_faults make -s formal-peer-bypass-faults
step floorplan make -s floorplan-check
step spares make -s check-spares
step spares_faults make -s check-spares-faults
step hold_cells make -s hold-report
step power_breakdown make -s power-breakdown
step integration_trial make -s integration-trial
step integration_trial_faults make -s integration-trial-faults
step views make -s check-views
step views_faults make -s check-views-faults
step abstract_compare make -s abstract-compare
step abstract_compare_faults make -s abstract-compare-faults
step clock_arrival make -s check-clock-arrival
step clock_arrival_faults make -s check-clock-arrival-faults
step manifest make -s handoff-compare
step manifest_faults make -s handoff-compare-faults

if [ $failed -ne 0 ]; then
  echo "signoff: failed:$failures"
fi
echo "signoff: level $level, $passed passed, $failed failed, $open open"
[ $failed -eq 0 ]
