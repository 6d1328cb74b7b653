#!/bin/bash
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 OUT_DIR SEEDS FILE..." >&2
  exit 2
fi
out=$1
seeds=$2
shift 2

poppy=${POPPY:-poppy}
top=reset_x_tb
dut=psd_engine

# INPUTS
command -v "$poppy" > /dev/null || { echo "reset_x: simulator $poppy not found" >&2; exit 1; }
for file in "$@"; do
  [ -s "$file" ] || { echo "reset_x: missing $file" >&2; exit 1; }
done
[ -n "$seeds" ] || { echo "reset_x: no seeds for the random start" >&2; exit 1; }
mkdir -p "$out"

options=(sim -DFUNCTIONAL -DUNIT_DELAY= --top "$top" --seed 1 --threads 4 --build-threads 4)

# RUNS
# The first run starts from X. The others start the whole engine, SRAM contents included, from random
# two-state values and must write the same output trace, because a register that reset misses shows up
# there as a difference and not as an X.
failed=0
summary=()
for run in four_state $seeds; do
  if [ "$run" = four_state ]; then
    extra=()
    name=four_state
  else
    extra=(--two-state="random:$run" --two-state-module "$dut")
    name=random_$run
  fi

  log=$out/$name.log
  trace=$out/$name.trace
  rm -f "$trace"
  timeout 600 "$poppy" "${options[@]}" "${extra[@]}" "$@" "+trace=$trace" > "$log" 2>&1
  status=$?

  if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$log" || [ ! -s "$trace" ]; then
    result="FAIL (exit $status)"
    grep -m 5 -E 'ERROR|FATAL|RESET X FAIL|error' "$log" >&2
    failed=1
  elif [ "$name" != four_state ] && ! cmp -s "$out/four_state.trace" "$trace"; then
    first=$(diff "$out/four_state.trace" "$trace" | grep -m 1 '^>' | cut -d' ' -f2)
    result="FAIL (outputs differ from the run from X, first at cycle ${first:-?})"
    failed=1
  else
    result=pass
  fi
  summary+=("$(printf '%-12s %s' "$name" "$result")")
done

# SUMMARY
printf '%-12s %s\n' run result
printf '%s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "reset_x: FAIL, logs in $out"
  exit 1
fi
echo "reset_x: PASS"
