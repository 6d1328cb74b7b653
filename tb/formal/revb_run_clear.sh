#!/bin/bash
set -u
source_file=$(realpath "$1")
out=$(realpath -m "${2:-build/formal/revb_run_clear}")
cd "$(dirname "$0")"
rm -rf "$out"
mkdir -p "$out/src"
python3 revb_run_clear.py "$source_file" "$out/src" || exit 1
cp revb_run_clear.sby revb_run_clear_top.sv "$out/src/"
status=0

# task, expected verdict
run_task() {
  (cd "$out/src" && timeout 600 sby -f -d "$out/$1" revb_run_clear.sby "$1" > "$out/$1.log" 2>&1)
  verdict=$(grep -o 'DONE ([A-Z]*' "$out/$1.log" | tail -1 | cut -d'(' -f2)
  if [ "$verdict" = "$2" ]; then
    echo "$1: $verdict as expected"
  else
    echo "$1: ${verdict:-no verdict}, expected $2 (log: $out/$1.log)"
    grep -E 'failed assertion|ERROR' "$out/$1.log" | head -5
    status=1
  fi
}

run_task no_flush_clear PASS
run_task wrong_abort FAIL
exit $status
