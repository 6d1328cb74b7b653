#!/bin/bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT_DIR FILE..." >&2
  exit 2
fi
out=$1
shift

poppy=${POPPY:-poppy}
here=$(cd "$(dirname "$0")/.." && pwd)
script=$here/scripts/gate_activity.py
monitors=("$here/tb/gate_activity_gate.sv" "$here/tb/gate_activity_reference.sv" "$here/tb/gate_activity_scope.sv"
  "$here/tb/gate_activity_tb.sv")

# INPUTS
command -v "$poppy" > /dev/null || { echo "gate_activity: simulator $poppy not found" >&2; exit 1; }
for file in "$@" "${monitors[@]}"; do
  [ -s "$file" ] || { echo "gate_activity: missing $file" >&2; exit 1; }
done
[ -d tests/cases ] || { echo "gate_activity: run from the project root, the bench reads tests/cases" >&2; exit 1; }
mkdir -p "$out"
rm -f "$out"/list.log "$out"/workload.log "$out"/scopes.sv "$out"/references.sv "$out"/gate_activity.txt

options=(sim -DFUNCTIONAL -DUNIT_DELAY= --top gate_activity_tb --seed 1 --threads 4 --build-threads 4)
start=$(date +%s)

# GATE LIST
python3 "$script" scopes --output "$out/scopes.sv" "$@" || exit 1
timeout 300 "$poppy" "${options[@]}" "$@" "${monitors[@]}" "$out/scopes.sv" +gate_activity_list \
  > "$out/list.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 5 -iE 'error|fatal' "$out/list.log" >&2
  echo "gate_activity: FAIL, the listing run ended with exit $status (log $out/list.log)"
  exit 1
fi
python3 "$script" references --log "$out/list.log" --output "$out/references.sv" "$@" || exit 1

# WORKLOAD
# The SRAM model prints every access, so the log is large. Only the monitor lines and the bench's own
# lines are read back.
timeout 900 "$poppy" "${options[@]}" -DGATE_ACTIVITY_REFERENCES "$@" "${monitors[@]}" "$out/scopes.sv" \
  "$out/references.sv" +test=workload > "$out/workload.log" 2>&1
status=$?
grep -E '^(ERROR|BENCH|FIGURE)' "$out/workload.log" | head -20

# TABLE
python3 "$script" report --log "$out/workload.log" --list-log "$out/list.log" --status $status \
  --output "$out/gate_activity.txt"
result=$?
echo "gate_activity: run time $(( $(date +%s) - start )) s, logs in $out"
exit $result
