#!/bin/bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT_DIR FILE..." >&2
  exit 2
fi
out=$1
shift

poppy=${POPPY:-poppy}
design=${DESIGN_JSON:-eco/revc/design.json}
# A run that can't pass stands in the pending list under PENDING_KEY-RUN with its cause, and is then
# reported as a listed miss. A listed run that passes fails the check, so that its row is removed.
pending=${PENDING_FILE:-signoff/pending}
pending_key=${PENDING_KEY:-revc_four_state}
period=${PERIOD_NS:-13.333}

# INPUTS
command -v "$poppy" > /dev/null || { echo "four_state: simulator $poppy not found" >&2; exit 1; }
for file in "$@"; do
  [ -s "$file" ] || { echo "four_state: missing $file" >&2; exit 1; }
done
[ -d tests/cases ] || { echo "four_state: run from the project root, the bench reads tests/cases" >&2; exit 1; }
runs=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"]; print(d["top"]); print("\n".join(d["plusargs"]))' \
  "$design") || { echo "four_state: no bench runs in $design" >&2; exit 1; }
top=$(head -1 <<< "$runs")
mkdir -p "$out"

# The simulator runs in four states unless told otherwise, so no option selects it. Registers and
# SRAM contents start unknown and only the bench's reset and loads define them.
options=(sim -DFUNCTIONAL -DUNIT_DELAY= --top "$top" --seed 1 --threads 4 --build-threads 4)

# RUNS
failed=0
summary=()
start=$(date +%s)
while read -r plusarg; do
  name=${plusarg#+test=}
  log=$out/$name.log
  begin=$(date +%s)
  timeout 900 "$poppy" "${options[@]}" "$@" "$plusarg" +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - begin ))

  listed=0
  if [ -f "$pending" ] && grep -q "^$pending_key-$name[[:space:]]" "$pending"; then
    listed=1
  fi
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    result=pass
    if [ $listed -eq 1 ]; then
      result="pass, but listed in $pending as a miss"
      failed=1
    fi
  else
    first=$(grep -m 1 -E '^(ERROR|BENCH FAIL)|error:' "$log" | cut -c1-150)
    if [ $listed -eq 1 ]; then
      result="listed miss (exit $status) ${first:-no BENCH PASS line}"
    else
      result="FAIL (exit $status) ${first:-no BENCH PASS line}"
      failed=1
    fi
  fi
  summary+=("$(printf '%-13s %4d s  %s' "$name" "$seconds" "$result")")
done < <(tail -n +2 <<< "$runs")

# SUMMARY
printf '%-13s %6s  %s\n' run time result
printf '%s\n' "${summary[@]}"
echo "four_state: ${#summary[@]} runs in $(( $(date +%s) - start )) s, logs in $out"
if [ $failed -ne 0 ]; then
  echo "four_state: FAIL"
  exit 1
fi
echo "four_state: PASS"
