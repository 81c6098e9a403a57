#!/bin/bash
# runs the CI steps in order, goes on after a failure, and fails if any step failed
set -u

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED"
  fi
}

step signoff-rtl make signoff-rtl
step bench-random-start make bench-random
step bench-estimator make bench-estimator
step bench-estimator-fault make bench-estimator-fault
step synthesis make synth
step placement make place
step floorplan-check make floorplan-check ECO_BASE=
step floorplan-check-faults make floorplan-check-faults
step equivalence make equiv
step early-signoff make early
step b8-signoff-rtl make signoff-rtl LEVEL=sl_resync_b8 CI_SIGNOFF_ONLY=lock,design,bench
step b8-store-miter make formal-store-equal LEVEL=sl_resync_b8
step b8-store-miter-faults make formal-store-equal-faults LEVEL=sl_resync_b8
step b8-placement make place LEVEL=sl_resync_b8
step b8-floorplan-check make floorplan-check LEVEL=sl_resync_b8 ECO_BASE=
step b8-floorplan-check-faults make floorplan-check-faults LEVEL=sl_resync_b8

if [ $failed -ne 0 ]; then
  echo "ci: failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
