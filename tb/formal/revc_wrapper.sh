#!/bin/bash
set -u
revb_file=$(realpath "$1")
revc_file=$(realpath "$2")
out=$(realpath -m "${3:-build/formal/revc_wrapper}")
cd "$(dirname "$0")"
rm -rf "$out"
mkdir -p "$out/src"
python3 revc_wrapper.py "$revb_file" "$revc_file" "$out/src" || exit 1
cp revc_wrapper.sby revc_wrapper_top.sv revc_wrapper_memory.sv revc_wrapper_gate.sv "$out/src/"
cp "$(dirname "$revc_file")/clock_gate.sv" "$out/src/" || exit 1
status=0

# task, expected verdict
# A failure counts only where an output comparison fails, not one of the induction lemmas.
run_task() {
  start=$SECONDS
  (cd "$out/src" && timeout 120 sby -f -d "$out/$1" revc_wrapper.sby "$1" > "$out/$1.log" 2>&1)
  verdict=$(grep -o 'DONE ([A-Z]*' "$out/$1.log" | tail -1 | cut -d'(' -f2)
  line=$(grep -o 'failed assertion .*revc_wrapper_top\.sv:[0-9]*' "$out/$1.log" | head -1 | grep -o '[0-9]*$')
  check=""
  if [ -n "$line" ]; then
    check=$(sed -n "${line}s/^ *//p" revc_wrapper_top.sv)
  fi
  if [ "$verdict" = "$2" ] && { [ "$2" = PASS ] || [[ "$check" == *_rdata* ]]; }; then
    echo "$1: $verdict as expected ($((SECONDS - start)) s)${check:+ at $check}"
  else
    echo "$1: ${verdict:-no verdict}, expected $2 ($((SECONDS - start)) s, log: $out/$1.log)${check:+ at $check}"
    grep -E 'failed assertion|ERROR' "$out/$1.log" | head -5
    status=1
  fi
}

run_task revc PASS
run_task capture_on_select FAIL
exit $status
