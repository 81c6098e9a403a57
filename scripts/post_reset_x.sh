#!/bin/bash
# usage: scripts/post_reset_x.sh NETLIST FOLDER SIMULATOR-COMMAND...
# The simulator command names the file list as @FILES@ and the top module as @TOP@.
set -uo pipefail

check=post_reset_x
top=post_reset_x_tb

give_up() {
  echo "$check: $1"
  echo "CHECK $check FAIL error"
  exit 2
}

[ $# -ge 3 ] || give_up "usage: post_reset_x.sh NETLIST FOLDER SIMULATOR-COMMAND..."
netlist=$(realpath -e "$1") || give_up "cannot read $1"
folder=$(realpath -m "$2")
shift 2
case "$*" in
  *@FILES@*@TOP@* | *@TOP@*@FILES@*) ;;
  *) give_up "the simulator command must name @FILES@ and @TOP@" ;;
esac
cd "$(dirname "$0")/.." || give_up "no repository root"
mkdir -p "$folder" || give_up "cannot make $folder"

cells=$(scripts/gate_sim_models.sh "$folder/cells") || give_up "no cell models"
{
  echo "$cells"
  ls models/${STORE_MACRO:-fakeram_256x128}.v models/fakeregfile_128x64.v models/fakeregfile_32x46.v
  echo "$netlist"
  echo scripts/post_reset_x.sv
} > "$folder/files.f"
command=()
for word in "$@"; do
  word=${word//@FILES@/$folder/files.f}
  command+=("${word//@TOP@/$top}")
done
timeout "${SIM_TIMEOUT:-3600}" "${command[@]}" > "$folder/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && give_up "simulation timed out after ${SIM_TIMEOUT:-3600} s"
if [ $status -ne 0 ]; then
  tail -5 "$folder/sim.log"
  give_up "simulator exit $status, see $folder/sim.log"
fi
grep -q '^POST_RESET_X DONE' "$folder/sim.log" || give_up "simulation ended early, see $folder/sim.log"

outputs=$(grep -c '^OUTPUT ' "$folder/sim.log")
[ "$outputs" -eq 18 ] || give_up "$outputs output results in $folder/sim.log"
printf '%-14s %8s  %s\n' output unknown "first cycle"
failed=0
while read -r _ name _ unknown _ first; do
  verdict=""
  if [ "$unknown" -ne 0 ]; then
    verdict="  unknown"
    failed=$((failed + 1))
  fi
  printf '%-14s %8s  %s%s\n' "$name" "$unknown" "$first" "$verdict"
done < <(grep '^OUTPUT ' "$folder/sim.log")

if [ $failed -ne 0 ]; then
  echo "CHECK $check FAIL unknown=$failed/18"
  exit 1
fi
echo "CHECK $check PASS"
