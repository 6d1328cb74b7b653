#!/bin/bash
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 OUT_DIR CHAIN_ARGS FILE..." >&2
  exit 2
fi
out=$1
chain_args=$2
shift 2

poppy=${POPPY:-poppy}
top=scan_shift_tb

# INPUTS
command -v "$poppy" > /dev/null || { echo "scan_shift: simulator $poppy not found" >&2; exit 1; }
for file in "$chain_args" "$@"; do
  [ -s "$file" ] || { echo "scan_shift: missing $file" >&2; exit 1; }
done
mapfile -t plusargs < "$chain_args"
mkdir -p "$out"

# RUN
# The cell flops get 1 ns from clock to output. With no delay at all, a flop behind more clock buffers
# than its neighbour could take the neighbour's new value in the same edge.
log=$out/scan_shift.log
timeout 900 "$poppy" sim -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify --top "$top" --seed 1 --threads 4 \
  --build-threads 4 "$@" "${plusargs[@]}" > "$log" 2>&1
status=$?

grep -E '^chain [0-9]+: ' "$log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
  grep -m 10 -E 'ERROR|FATAL|SCAN SHIFT FAIL|error' "$log" >&2
  echo "scan_shift: FAIL (exit $status), log in $log"
  exit 1
fi
grep '^SCAN SHIFT PASS' "$log"
