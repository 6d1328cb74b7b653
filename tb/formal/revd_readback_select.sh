#!/bin/bash
# Rev D's table access against the surviving mutant whose readback select gate takes the inverted clock.
set -u
source_file=$(realpath "$1")
out=$(realpath -m "${2:-build/formal/revd_readback_select}")
cd "$(dirname "$0")"
rm -rf "$out"
mkdir -p "$out/src"
python3 revd_readback_select.py "$source_file" "$out/src" || exit 1
cp revd_readback_select.sby revd_readback_select_top.sv revc_wrapper_gate.sv "$out/src/"
for file in psd_pkg.sv clock_gate.sv table_access.sv; do
  cp "$(dirname "$source_file")/$file" "$out/src/" || exit 1
done
status=0

# task, expected verdict, time-out in seconds
# A failure counts only where an output comparison fails.
run_task() {
  start=$SECONDS
  (cd "$out/src" && timeout "$3" sby -f -d "$out/$1" revd_readback_select.sby "$1" > "$out/$1.log" 2>&1)
  verdict=$(grep -o 'DONE ([A-Z]*' "$out/$1.log" | tail -1 | cut -d'(' -f2)
  line=$(grep -o 'failed assertion .*revd_readback_select_top\.sv:[0-9]*' "$out/$1.log" | head -1 | grep -o '[0-9]*$')
  check=""
  if [ -n "$line" ]; then
    check=$(sed -n "${line}s/^ *//p" revd_readback_select_top.sv)
  fi
  if [ "$verdict" = "$2" ] && { [ "$2" = PASS ] || [[ "$check" == *"mutant_"*"== revd_"* ]]; }; then
    echo "$1: $verdict as expected ($((SECONDS - start)) s)${check:+ at $check}"
  else
    echo "$1: ${verdict:-no verdict}, expected $2 ($((SECONDS - start)) s, log: $out/$1.log)${check:+ at $check}"
    grep -E 'failed assertion|ERROR' "$out/$1.log" | head -5
    status=1
  fi
}

run_task mutant PASS 300
run_task start_while_active FAIL 300
exit $status
