#!/bin/bash
# usage: scripts/integration/run.sh VIEWS FOLDER LAYOUT-COMMAND...
# TRIAL_SESSIONS picks the modes and corners, func/slow func/fast shift/slow shift/fast by default.
set -uo pipefail

check=integration_trial

give_up() {
  echo "$check: $1"
  echo "CHECK $check FAIL error"
  exit 2
}

[ $# -ge 3 ] || give_up "usage: run.sh VIEWS FOLDER LAYOUT-COMMAND..."
views=$(realpath -e "$1") || give_up "cannot read $1"
folder=$(realpath -m "$2")
shift 2
cd "$(dirname "$0")/../.." || give_up "no repository root"
mkdir -p "$folder" || give_up "cannot make $folder"

tclsh scripts/integration/top.tcl "$folder/trial_top.v" || give_up "the trial top was not written"

failed=""
unrun=""
export VIEWS_DIR=$views TRIAL_DIR=$folder

# floorplan
"$@" scripts/integration/floorplan.tcl > "$folder/floorplan.log" 2>&1
status=$?
grep -E '^(ok|FAIL|top:|floorplan:) ' "$folder/floorplan.log"
if [ $status -eq 1 ] && grep -q '^floorplan: [0-9]* faults' "$folder/floorplan.log"; then
  failed="$failed floorplan"
elif [ $status -ne 0 ] || ! grep -q '^floorplan: no faults' "$folder/floorplan.log"; then
  unrun="$unrun floorplan"
fi
[ -s "$folder/phy_lanes_standin.lef" ] || give_up "no PHY stand-in, see $folder/floorplan.log"

# timing, one session a mode and corner
for session in ${TRIAL_SESSIONS:-func/slow func/fast shift/slow shift/fast}; do
  mode=${session%/*}
  corner=${session#*/}
  log=$folder/timing_${mode}_$corner.log
  TRIAL_MODE=$mode TRIAL_CORNER=$corner "$@" scripts/integration/timing.tcl > "$log" 2>&1
  status=$?
  grep -E '^(ok|FAIL|clock|mode|func|shift|not timed:|timing) ' "$log"
  if [ $status -eq 1 ] && grep -q "^timing $mode $corner: [0-9]* faults" "$log"; then
    failed="$failed $mode/$corner"
  elif [ $status -ne 0 ] || ! grep -q "^timing $mode $corner: no faults" "$log"; then
    unrun="$unrun $mode/$corner"
  fi
done

if [ -n "$unrun" ]; then
  echo "$check: did not finish:$unrun, see the logs in $folder"
  echo "CHECK $check FAIL error"
  exit 2
fi
if [ -n "$failed" ]; then
  echo "CHECK $check FAIL$failed"
  exit 1
fi
echo "CHECK $check PASS"
