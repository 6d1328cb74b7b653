#!/bin/bash
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 OUT_DIR TOP 'PLUSARGS...' FILE..." >&2
  exit 2
fi
out=$1
top=$2
read -r -a runs <<< "$3"
shift 3

poppy=${POPPY:-poppy}
period=${PERIOD_NS:-10.0}

# INPUTS
command -v "$poppy" > /dev/null || { echo "extra bench: simulator $poppy not found" >&2; exit 1; }
for file in "$@"; do
  [ -s "$file" ] || { echo "extra bench: missing $file" >&2; exit 1; }
done
[ ${#runs[@]} -gt 0 ] || { echo "extra bench: no runs given" >&2; exit 1; }
mkdir -p "$out"

# The bench judges words that the drive port reads back from the SRAM model, which four states leave
# unknown where no table was loaded, so the runs are two-state from a random start, as sign-off's are.
options=(sim -DFUNCTIONAL -DUNIT_DELAY= --top "$top" --seed 1 --two-state=random:1 --threads 2 --build-threads 2)

# RUNS
failed=0
for plusarg in "${runs[@]}"; do
  name=${plusarg#+test=}
  log=$out/$name.log
  timeout 600 "$poppy" "${options[@]}" "$@" "$plusarg" +period_ns="$period" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(grep -c '^BENCH' "$log")" -eq 1 ] && grep -q '^BENCH PASS' "$log"; then
    echo "$name: pass"
  else
    echo "$name: FAIL (exit $status) $(grep -m1 '^ERROR\|^BENCH FAIL' "$log")"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "extra bench: PASS, ${#runs[@]} runs"
  exit 0
fi
echo "extra bench: FAIL"
exit 1
