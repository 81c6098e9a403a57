#!/bin/bash
# usage: scripts/scan_shift/run.sh NETLIST FOLDER SIMULATOR-COMMAND...
# The simulator command names the file list as @FILES@ and the top module as @TOP@.
set -uo pipefail

check=scan_shift
top=scan_shift_tb

give_up() {
  echo "$check: $1"
  echo "CHECK $check FAIL error"
  exit 2
}

[ $# -ge 3 ] || give_up "usage: run.sh NETLIST FOLDER SIMULATOR-COMMAND..."
netlist=$(realpath -e "$1") || give_up "cannot read $1"
folder=$(realpath -m "$2")
shift 2
case "$*" in
  *@FILES@*@TOP@* | *@TOP@*@FILES@*) ;;
  *) give_up "the simulator command must name @FILES@ and @TOP@" ;;
esac
cd "$(dirname "$0")/../.." || give_up "no repository root"
mkdir -p "$folder" || give_up "cannot make $folder"

# chains, traced in the netlist
NETLIST_FILE=$netlist CHAINS_FILE=$folder/scan_chains.svh ${OPENROAD_EXE:-openroad} -exit -no_splash \
  scripts/scan_shift/trace_chains.tcl > "$folder/trace.log" 2>&1
status=$?
grep -E '^(chain|[0-9]+) ' "$folder/trace.log"
if [ $status -ne 0 ] || [ ! -s "$folder/scan_chains.svh" ]; then
  grep -E '^(scan_shift|Error):' "$folder/trace.log"
  give_up "chain trace failed, see $folder/trace.log"
fi

# simulation
cells=$(scripts/gate_sim_models.sh "$folder/cells") || give_up "no cell models"
{
  echo "+incdir+$folder"
  echo "$cells"
  ls models/${STORE_MACRO:-fakeram_256x128}.v models/fakeregfile_128x64.v models/fakeregfile_32x46.v
  echo "$netlist"
  echo scripts/scan_shift/scan_shift_tb.sv
} > "$folder/files.f"
command=()
for word in "$@"; do
  word=${word//@FILES@/$folder/files.f}
  command+=("${word//@TOP@/$top}")
done
timeout "${SIM_TIMEOUT:-7200}" "${command[@]}" > "$folder/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && give_up "simulation timed out after ${SIM_TIMEOUT:-7200} s"
if [ $status -ne 0 ]; then
  tail -5 "$folder/sim.log"
  give_up "simulator exit $status, see $folder/sim.log"
fi
grep -q '^SCAN_SHIFT DONE' "$folder/sim.log" || give_up "simulation ended early, see $folder/sim.log"

# results
chains=$(grep -c '^CHAIN ' "$folder/sim.log")
[ "$chains" -eq 8 ] || give_up "$chains chain results in $folder/sim.log"
printf '%-5s %6s %7s %8s %7s  %s\n' chain length inverts checked errors "first error"
failed=0
while read -r _ chain _ length _ inverts _ checked _ errors _ first; do
  verdict=""
  if [ "$errors" -ne 0 ] || [ "$checked" -le "$length" ]; then
    verdict="  broken"
    failed=$((failed + 1))
  fi
  printf '%-5s %6s %7s %8s %7s  %s%s\n' "$chain" "$length" "$inverts" "$checked" "$errors" "$first" "$verdict"
done < <(grep '^CHAIN ' "$folder/sim.log")

if [ $failed -ne 0 ]; then
  echo "CHECK $check FAIL failed=$failed/8"
  exit 1
fi
echo "CHECK $check PASS"
