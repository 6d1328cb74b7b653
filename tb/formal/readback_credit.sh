#!/bin/bash
set -u
out=$(realpath -m "${1:-build/formal/readback_credit}")
cd "$(dirname "$0")"
mkdir -p "$out"
status=0

# task, expected verdict
run_task() {
  timeout 300 sby -f -d "$out/$1" readback_credit.sby "$1" > "$out/$1.log" 2>&1
  verdict=$(grep -o 'DONE ([A-Z]*' "$out/$1.log" | tail -1 | cut -d'(' -f2)
  if [ "$verdict" = "$2" ]; then
    echo "$1: $verdict as expected"
  else
    echo "$1: ${verdict:-no verdict}, expected $2 (log: $out/$1.log)"
    grep -E 'failed assertion|ERROR' "$out/$1.log" | head -5
    status=1
  fi
}

run_task bound PASS
run_task reach PASS
run_task wrong_bound FAIL
exit $status
